#!/usr/bin/env python3
# ============================================================================
# doubled_cells.py
# Top GDS copy with standard cells merged twice
# ============================================================================
# Usage: doubled_cells.py TOP.gds OUTPUT.gds
# Every standard cell holds each of its shapes twice, as the stream leaves a
# cell that the kit's GDS and a macro's GDS both define.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
doubled = 0
for cell in layout.each_cell():
    if cell.name.startswith("sg13g2_"):
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            copy = db.Shapes()
            copy.insert(shapes)
            shapes.insert(copy)
        doubled += 1
if doubled == 0:
    print(f"BAD INPUT {sys.argv[1]} has no standard cell")
    sys.exit(1)
layout.write(sys.argv[2])
print(f"BAD INPUT {sys.argv[2]}: {doubled} standard cells with each shape twice")
