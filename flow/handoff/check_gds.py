#!/usr/bin/env python3
# Stream read back

import re
import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: check_gds.py LEVEL FOLDER")
level, views = sys.argv[1:]

# Read the abstract's size
with open(f"{views}/{level}.lef") as file:
    size = re.search(rf"MACRO {level}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", file.read(), re.S)
if not size:
    sys.exit(f"check: FAIL {level}.lef gives no size for {level}")
width, height = (float(value) for value in size.groups())

# Read the stream
layout = kdb.Layout()
layout.read(f"{views}/{level}.gds")
tops = [cell.name for cell in layout.top_cells()]
print(f"check: {level}.gds has {layout.cells()} cells and the top cells {tops}")
if tops != [level]:
    sys.exit(f"check: FAIL {level}.gds has the top cells {tops}, not {level} alone")
top = layout.top_cell()
if top.is_empty():
    sys.exit(f"check: FAIL {level}.gds has nothing in {level}")

# Compare the drawn outline with the abstract, pins aside
# The kit's layer map gives pin shapes datatype 251. The top's clk and rst_n pins on M5 are centred on the die's
# north edge, so half of each stands outside the outline in the stream and the abstract alike; the overhang of
# pins is printed, not judged.
PIN_DATATYPE = 251
drawn = kdb.DBox()
for index in layout.layer_indexes():
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    if layout.get_info(index).datatype == PIN_DATATYPE:
        outside = box.top - height, box.right - width, -box.bottom, -box.left
        if max(outside) > 0.0005:
            print(f"check: pins of {layout.get_info(index)} reach {max(outside):.3f} um beyond the outline")
        continue
    drawn += box
print(f"check: {level}.gds draws {drawn.width():.3f} x {drawn.height():.3f} um from ({drawn.left:.3f}, {drawn.bottom:.3f}), "
      f"its abstract {width:.3f} x {height:.3f} um")
if abs(drawn.left) > 0.001 or abs(drawn.bottom) > 0.001 or abs(drawn.width() - width) > 0.001 \
        or abs(drawn.height() - height) > 0.001:
    sys.exit(f"check: FAIL {level}.gds does not draw the abstract's outline")

# Check that every child with content is there
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()})
print(f"check: {level}.gds has {len(list(top.each_child_cell()))} child cells, empty ones: {empty}")
unexpected = [name for name in empty if not name.startswith("fake")]
if unexpected:
    sys.exit(f"check: FAIL {level}.gds has empty cells {unexpected}")
print(f"check: stream of {level} passes")
