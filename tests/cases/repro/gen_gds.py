#!/usr/bin/env python3
# ============================================================================
# gen_gds.py
# Small GDS with dates, and a copy of it cut short, for gds_dates.py
# ============================================================================
# Usage: gen_gds.py OUT.gds CUT.gds
#
# Writes three cells with a few boxes through KLayout with its date fields
# filled in, and a copy that ends 10 bytes early, inside its last record.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
layer = layout.layer(8, 0)
top = layout.create_cell("repro_top")
for index in range(2):
    child = layout.create_cell(f"repro_child_{index}")
    child.shapes(layer).insert(db.Box(0, 0, 1000 * (index + 1), 500))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(5000 * index, 0))))
top.shapes(layer).insert(db.Box(-100, -100, 12000, 1200))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = True
layout.write(sys.argv[1], options)
with open(sys.argv[1], "rb") as handle:
    data = handle.read()
with open(sys.argv[2], "wb") as handle:
    handle.write(data[:-10])
print(f"GEN_GDS {sys.argv[1]} {len(data)} bytes, {sys.argv[2]} {len(data) - 10} bytes")
