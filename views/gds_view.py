# GDS view of the block

import os
import re
import shutil
import sys

import pya

gds = globals()["gds"]
database = globals()["db"]
lef = globals()["lef"]
out = globals()["out"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


for path in (gds, database, lef):
    if not os.path.exists(path):
        fail(f"{path} is missing")
print(f"[gds_view] checking {gds}")

# Refuse a GDS older than its database
# An ECO round writes a new database; a GDS streamed before it would
# pass every other test here.
if os.path.getmtime(gds) < os.path.getmtime(database):
    fail(f"{gds} is older than {database}; stream the GDS of this database first")

# Read the outline of the abstract
match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.MULTILINE)
if not match:
    fail(f"{lef} has no SIZE")
width, height = float(match.group(1)), float(match.group(2))

# Hold the top cell to the abstract
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["qufu_fxrx"]:
    fail(f"top cells {tops}, expected qufu_fxrx alone")
top = layout.top_cell()
box = top.dbbox()
print(f"[gds_view] top cell qufu_fxrx, {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}),"
      f" abstract {width:.3f} x {height:.3f} um")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail("the GDS outline differs from the abstract")

# Name the cells that carry no shapes
# The fakeram macros have no layout of their own, so their cells stay
# empty; the chip merges the memories' layout in their place.
empty = []
for cell in layout.each_cell():
    if cell.is_empty() or all(cell.bbox_per_layer(layer).empty() for layer in layout.layer_indexes()):
        empty.append(cell.name)
used = {layout.cell(index).name for index in top.each_child_cell()}
empty_used = sorted(name for name in empty if name in used)
print(f"[gds_view] {layout.cells()} cells, {len(layout.layer_indexes())} layers; empty cells placed in the top: "
      f"{' '.join(empty_used) or 'none'}")

# Copy the checked file
os.makedirs(os.path.dirname(out), exist_ok=True)
shutil.copyfile(gds, out)
print(f"PASS  GDS of qufu_fxrx, written to {out}")
