#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : threshold voltage mix of a netlist or DEF
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
HOLD = re.compile(r"^HB\d")
HOLD_INSTANCE = re.compile(r"^\\?hold\d")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def def_masters(path):
    with open_text(path) as source:
        inside = False
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return
            elif inside and words[0] == "-" and len(words) > 2:
                yield words[2], words[1]


def verilog_masters(path):
    with open_text(path) as source:
        for line in source:
            match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage and check the SLVT share.")
    parser.add_argument("layout", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent of cells")
    args = parser.parse_args()

    masters = def_masters(args.layout) if re.search(r"\.def(\.gz)?$", args.layout) else verilog_masters(args.layout)

    # Physical cells carry no logic and stay out of the count
    counts = collections.Counter()
    physical = 0
    others = collections.Counter()
    violations = []
    for master, instance in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
            continue
        function, flavour = match.group(1), FLAVOURS[match.group(2)]
        if PHYSICAL.match(function):
            physical += 1
            continue
        counts[flavour] += 1
        if SEQUENTIAL.match(function) and flavour != "LVT":
            violations.append(f"{master}: flops and clock gates must be LVT")
        if HOLD.match(function) and flavour == "SLVT":
            violations.append(f"{master}: hold buffers must not be SLVT")
        if HOLD_INSTANCE.match(instance) and flavour == "SLVT":
            violations.append(f"{instance} ({master}): hold buffers must not be SLVT")

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_mix: no standard cells found in {args.layout}")
    share = 100.0 * counts["SLVT"] / total

    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>7}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"not counted: {physical} physical cells, {sum(others.values())} other instances "
          f"({', '.join(sorted(others)) or 'none'})")

    failed = False
    if share > args.limit:
        print(f"vt_mix: FAIL  SLVT is {share:.1f}% of cells, above {args.limit:.1f}%")
        failed = True
    for violation in sorted(set(violations)):
        print(f"vt_mix: FAIL  {violation} ({violations.count(violation)} cells)")
        failed = True
    if not failed:
        print(f"vt_mix: PASS  SLVT is {share:.1f}% of cells, at most {args.limit:.1f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
