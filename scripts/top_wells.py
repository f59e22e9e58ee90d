#!/usr/bin/env python3
# ============================================================================
# top_wells.py : n-wells of the top's own rows reach a tap
# ============================================================================
# Usage: top_wells.py GDS DEF [--block lstm_partition] [--drop-taps N]
#
# Stands in for the sign-off command's lvs 'wells' item at the top, which
# counts the n-wells inside the hardened partitions but none of their taps
# (the partition's own sign-off checks those). Here every merged n-well
# (layer 1/0) that is not inside a partition must overlap a tap cell of the
# top (a cell whose name starts with TAPCELL). The partitions' boxes come
# from the DEF. --drop-taps N leaves out every Nth tap, for the self-test.
# Run with the Python that has the klayout module.

import argparse
import re
import sys

import klayout.db as db

NWELL = (1, 0)


def partition_boxes(def_path, block):
    """Outlines of the block's instances in the DEF, in um."""
    units = None
    places = []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            match = re.match(rf"\s*- (\S+) {block} .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None:
        sys.exit(f"top-wells FAIL {def_path}: no UNITS")
    return units, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--block", default="lstm_partition")
    parser.add_argument("--drop-taps", type=int, default=0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    well_layer = layout.find_layer(*NWELL)
    if well_layer is None:
        sys.exit(f"top-wells FAIL {args.gds}: no n-well layer {NWELL[0]}/{NWELL[1]}")

    block = layout.cell_by_name(args.block)
    if block is None:
        sys.exit(f"top-wells FAIL {args.gds}: no cell {args.block}")
    width = layout.cell(block).bbox().width()
    height = layout.cell(block).bbox().height()

    units, places = partition_boxes(args.def_file, args.block)
    if not places:
        sys.exit(f"top-wells FAIL {args.def_file}: no instance of {args.block}")
    blocks = db.Region()
    for name, x, y, orient in places:
        x0 = round(x / units / dbu)
        y0 = round(y / units / dbu)
        blocks.insert(db.Box(x0, y0, x0 + width, y0 + height))

    # The top's own wells: every merged n-well outside the partitions
    wells = db.Region(top.begin_shapes_rec(well_layer)).merged()
    own = wells.outside(blocks)
    crossing = wells.interacting(blocks) - wells.inside(blocks)

    # The top's taps: its own instances only
    taps = db.Region()
    count = 0
    for inst in top.each_inst():
        if not layout.cell(inst.cell_index).name.startswith("TAPCELL"):
            continue
        count += 1
        if args.drop_taps and count % args.drop_taps == 0:
            continue
        taps.insert(inst.bbox())
    if count == 0:
        sys.exit("top-wells FAIL no tap cell at the top")

    untapped = own.not_interacting(taps)
    print(f"top-wells: {own.count()} n-wells outside the {len(places)} partitions, {count} taps, "
          f"{untapped.count()} without a tap, {crossing.count()} crossing a partition edge")
    for polygon in list(untapped.each())[:10]:
        box = polygon.bbox().to_dtype(dbu)
        print(f"  untapped n-well {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
    if untapped.count() or crossing.count():
        print("top-wells FAIL")
        sys.exit(1)
    print("top-wells PASS")


if __name__ == "__main__":
    main()
