#!/usr/bin/env python3
# ============================================================================
# partition_feeds.py : partition supply feed points at M7 crossings
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
TOLERANCE = 0.005


def fail(message):
    print(f"partition-feeds FAIL {message}")
    sys.exit(1)


def read_setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", path.read_text(), re.M)
    if not match:
        fail(f"{path} sets no {name}")
    return float(match.group(1))


def def_sections(path, names):
    """Lines of the named DEF sections, and the DEF's units and die."""
    sections = {name: [] for name in names}
    units = None
    die = None
    current = None
    with open(path) as stream:
        for line in stream:
            head = line.split(None, 1)[0] if line.strip() else ""
            if head == "UNITS":
                units = float(line.split()[3])
            elif head == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif head in sections:
                current = head
                continue
            elif head == "END" and current and line.split()[1] == current:
                current = None
            if current:
                sections[current].append(line)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return sections, units, [value / units for value in die]


def special_wires(lines, units):
    """Straight special wires by net: (layer, width, x1, y1, x2, y2), and vias."""
    wires = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    net = None
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(?:\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\))?\s*(\w*)")
    for line in lines:
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        if net not in wires:
            continue
        match = stripe.search(line)
        if not match:
            continue
        layer, width, x1, y1, x2, y2, via = match.groups()
        x1, y1 = float(x1) / units, float(y1) / units
        if x2 is not None:
            x2 = x1 if x2 == "*" else float(x2) / units
            y2 = y1 if y2 == "*" else float(y2) / units
            wires[net].append((layer, float(width) / units, x1, y1, x2, y2))
        elif via:
            vias[net].append((via, x1, y1))
    return wires, vias


def placed_partitions(lines, master):
    found = {}
    pattern = re.compile(rf"-\s+(\S+)\s+{master}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in lines:
        match = pattern.search(line)
        if match:
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    return found


def to_local(x, y, origin, orient, width, height):
    """Top coordinates to the partition's own, for the DEF orientations in use."""
    dx, dy = x - origin[0], y - origin[1]
    if orient == "N":
        return dx, dy
    if orient == "FS":
        return dx, height - dy
    if orient == "FN":
        return width - dx, dy
    if orient == "S":
        return width - dx, height - dy
    fail(f"orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--settings", default="flow/juneau_lstm/setup.tcl")
    parser.add_argument("--master", default="lstm_partition")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--worst-from", help="partition drop report; its worst pattern goes to sign-off")
    parser.add_argument("--expect", help="sign-off configuration whose [power] sources must equal the list written")
    args = parser.parse_args()

    out = Path(args.out)
    (out / "feeds").mkdir(parents=True, exist_ok=True)
    settings = Path(args.settings)
    m7_pitch = read_setting(settings, "m7_pitch")
    m7_width = read_setting(settings, "m7_width")

    # Partition straps
    block_sections, block_units, block_die = def_sections(args.partition_def, ["SPECIALNETS"])
    block_width = block_die[2] - block_die[0]
    block_height = block_die[3] - block_die[1]
    block_wires, _ = special_wires(block_sections["SPECIALNETS"], block_units)
    m6 = {net: [w for w in block_wires[net] if w[0] == "M6" and abs(w[3] - w[5]) < 1e-6]
          for net in NETS}
    for net in NETS:
        if not m6[net]:
            fail(f"{args.partition_def}: no horizontal M6 straps on {net}")

    # Top straps and partition placement
    top_sections, top_units, _ = def_sections(args.top_def, ["COMPONENTS", "SPECIALNETS"])
    partitions = placed_partitions(top_sections["COMPONENTS"], args.master)
    if len(partitions) != 8:
        fail(f"{args.top_def}: {len(partitions)} {args.master} instances, expected 8")
    top_wires, top_vias = special_wires(top_sections["SPECIALNETS"], top_units)
    m7 = {net: [w for w in top_wires[net] if w[0] == "M7" and abs(w[2] - w[4]) < 1e-6]
          for net in NETS}

    # The straps must follow the grid settings: width, and centres on a
    # half-pitch grid that starts a quarter pitch from the core edge.
    problems = []
    for net in NETS:
        if not m7[net]:
            fail(f"{args.top_def}: no vertical M7 straps on {net}")
        for _, width, x, *_ in m7[net]:
            phase = (x - m7_pitch / 4.0) % (m7_pitch / 2.0)
            phase = min(phase, m7_pitch / 2.0 - phase)
            if abs(width - m7_width) > TOLERANCE or phase > TOLERANCE:
                problems.append(f"{net} M7 strap at x {x:.3f} width {width:.3f}")
    if problems:
        fail(f"{len(problems)} M7 straps off the grid of {settings}, first {problems[0]}")

    # Crossings in partition coordinates
    patterns = {}
    for name, (x, y, orient) in sorted(partitions.items()):
        origin = (x / top_units, y / top_units)
        points = {}
        for net in NETS:
            found = set()
            for _, _, sx, sy1, _, sy2 in m7[net]:
                local_x, local_y1 = to_local(sx, sy1, origin, orient, block_width, block_height)
                _, local_y2 = to_local(sx, sy2, origin, orient, block_width, block_height)
                low, high = sorted((local_y1, local_y2))
                for _, width, x1, y1, x2, _ in m6[net]:
                    if min(x1, x2) <= local_x <= max(x1, x2) and low - m7_width / 2 <= y1 <= high + m7_width / 2:
                        found.add((round(local_x, 3), round(y1, 3)))
            points[net] = sorted(found)
        key = json.dumps(points)
        patterns.setdefault(key, {"instances": [], "points": points})["instances"].append(name)

    # The column pitch holds whole M7 pitches, so the drop run of one
    # partition holds for all eight only while their crossings agree.
    if len(patterns) != 1:
        groups = "; ".join(", ".join(p["instances"]) for p in patterns.values())
        fail(f"{len(patterns)} feed patterns where one is expected: {groups}")

    # Cross-check against the top's M6 to M7 vias over each partition
    built = {}
    for name, (x, y, orient) in sorted(partitions.items()):
        origin = (x / top_units, y / top_units)
        for net in NETS:
            count = 0
            for via, vx, vy in top_vias[net]:
                if not via.startswith("via6_7"):
                    continue
                local_x, local_y = to_local(vx, vy, origin, orient, block_width, block_height)
                if 0 <= local_x <= block_width and 0 <= local_y <= block_height:
                    count += 1
            built.setdefault(name, {})[net] = count

    # Files: one source list a column pattern, the sparsest for sign-off
    summary = {"settings": {"m7_pitch": m7_pitch, "m7_width": m7_width},
               "top_def": args.top_def, "partition_def": args.partition_def, "patterns": []}
    lines = []
    for index, pattern in enumerate(sorted(patterns.values(), key=lambda p: p["instances"])):
        counts = {net: len(pattern["points"][net]) for net in NETS}
        for net in NETS:
            with open(out / "feeds" / f"pattern_{index}_{net}.csv", "w") as stream:
                volts = args.volts if net == "VDD" else 0.0
                for px, py in pattern["points"][net]:
                    stream.write(f"{px:.3f}, {py:.3f}, {m7_width:.3f}, {volts:.3f}\n")
        vias = {name: built[name] for name in pattern["instances"]}
        summary["patterns"].append({"index": index, "instances": pattern["instances"],
                                    "feeds": counts, "top_vias": vias})
        lines.append(f"pattern {index}: {', '.join(pattern['instances'])}: "
                     f"VDD {counts['VDD']} feeds, VSS {counts['VSS']} feeds; top V6 vias "
                     + ", ".join(f"{n} {v['VDD']}/{v['VSS']}" for n, v in vias.items()))

    # Sign-off takes the pattern with the worst drop once the drop report
    # exists, and the one with the fewest feeds before.
    if args.worst_from:
        runs = json.loads(Path(args.worst_from).read_text())["runs"]
        drops = {int(name.split("_")[1]): max(float(net["drop_pct"]) for net in nets.values())
                 for name, nets in runs.items() if name.startswith("pattern_")}
        if set(drops) != {p["index"] for p in summary["patterns"]}:
            fail(f"{args.worst_from} covers patterns {sorted(drops)}, not the {len(summary['patterns'])} found")
        chosen = summary["patterns"][max(drops, key=lambda index: (drops[index], -index))]
        reason = f"worst drop, {drops[chosen['index']]:.3f}%"
    else:
        chosen = min(summary["patterns"], key=lambda p: (p["feeds"]["VDD"] + p["feeds"]["VSS"], p["index"]))
        reason = "fewest feeds"
    points = sorted(patterns.values(), key=lambda p: p["instances"])[chosen["index"]]["points"]
    with open(out / "partition_sources.toml", "w") as stream:
        stream.write(f"# Feed points of {', '.join(chosen['instances'])} ({reason}), where the top's\n"
                     "# M7 straps cross the partition's M6 straps, in partition coordinates (um)\n")
        for net in NETS:
            entries = ",\n    ".join(f'["M6", {px:.3f}, {py:.3f}]' for px, py in points[net])
            stream.write(f"sources.{net} = [\n    {entries}\n]\n")
    if not args.worst_from:
        (out / "feeds" / "feeds.json").write_text(json.dumps(summary, indent=2) + "\n")

    if args.expect:
        import tomllib
        with open(args.expect, "rb") as stream:
            configured = tomllib.load(stream).get("power", {}).get("sources")
        if configured is None:
            fail(f"{args.expect} has no [power] sources")
        written = {net: [["M6", round(px, 3), round(py, 3)] for px, py in points[net]] for net in NETS}
        for net in NETS:
            if configured.get(net) != written[net]:
                fail(f"{args.expect} sources.{net} ({len(configured.get(net) or [])} points) differ from the "
                     f"crossings of this layout ({len(written[net])} points); copy {out / 'partition_sources.toml'}")

    for line in lines:
        print(line)
    print(f"partition-feeds PASS {len(patterns)} patterns, sign-off list from pattern "
          f"{chosen['index']} ({reason}; {chosen['feeds']['VDD']} VDD, {chosen['feeds']['VSS']} VSS), "
          f"{out / 'partition_sources.toml'}")


if __name__ == "__main__":
    main()
