# ============================================================================
# partition_views.py : partition views for the top, obstructions clipped
# ============================================================================
# Usage: python3 partition_views.py PARTITION_BUILD OUT_DIR
#
# The partition's abstract obstructs every occupied layer over its whole
# area. An obstruction past the north edge would cover the M5 pins, and no
# top wire could then leave a pin without a short, so obstructions are
# clipped to the outline. Shapes of the layout that stand past it become
# obstructions of their own. The floorplan of the rebuilt partition keeps
# everything inside the outline, and both counts are then 0.

import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

source = Path(sys.argv[1])
target = Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Liberty views, register clock latencies, layout, netlist and parasitics
# ----------------------------------------------------------------------------
for corner in ("SS", "TT", "FF"):
    shutil.copy2(source / "views" / f"lstm_partition_{corner}.lib", target)
    shutil.copy2(source / "views" / f"lstm_partition_{corner}.clock", target)
for suffix in ("gds", "v", "spef"):
    shutil.copy2(source / f"11_final.{suffix}", target / f"lstm_partition.{suffix}")

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
text = (source / "views" / "lstm_partition.lef").read_text()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if size is None:
    sys.exit("lstm_partition.lef: no SIZE")
width, height = (float(value) for value in size.groups())

start = text.index("  OBS")
end = text.index("  END", start)
clipped = 0


def clip(match):
    global clipped
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    box = (max(0.0, x1), max(0.0, y1), min(width, x2), min(height, y2))
    if box != (x1, y1, x2, y2):
        clipped += 1
    return "RECT  {:g} {:g} {:g} {:g} ;".format(*box)


obstructions = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", clip, text[start:end])

# ----------------------------------------------------------------------------
# Shapes past the outline
# ----------------------------------------------------------------------------
# GDS layers of the platform's map, routing layers and cuts up to M6
gds_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60,
              "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}
layout = db.Layout()
layout.read(str(target / "lstm_partition.gds"))
cell = layout.cell("lstm_partition")
outline = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))
outside = []
for name, number in gds_layers.items():
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = (db.Region(cell.begin_shapes_rec(index)) - outline).merged()
    if shapes.is_empty():
        continue
    outside.append(f"    LAYER {name} ;")
    for box in shapes.decompose_convex():
        box = box.bbox().to_dtype(layout.dbu)
        outside.append(f"     RECT  {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} ;")

(target / "lstm_partition.lef").write_text(text[:start] + obstructions + "\n".join(outside) + "\n" + text[end:])
print(f"lstm_partition.lef: {clipped} obstructions clipped to {width:g} x {height:g} um, "
      f"{sum(line.startswith('     RECT') for line in outside)} added past the outline")
