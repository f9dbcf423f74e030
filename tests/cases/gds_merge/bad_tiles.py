#!/usr/bin/env python3
# ============================================================================
# bad_tiles.py
# Broken tile GDS copies for gds_tile_copy.py
# ============================================================================
# Usage: bad_tiles.py TILE.gds FOLDER
# standard_changed.gds has one more box in a standard cell than the kit's.
# name_taken.gds already holds a cell under the renamed name of one of its
# vias, placed once in the tile.

import os
import sys

import klayout.db as db

tile_path, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)

# Standard cell changed
layout = db.Layout()
layout.read(tile_path)
standard = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("sg13g2_"))
vias = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_"))
if not standard or not vias:
    print(f"BAD INPUT {tile_path} has no standard cell or no via")
    sys.exit(1)
cell = layout.cell(standard[0])
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100, 100))
layout.write(os.path.join(folder, "standard_changed.gds"))
print(f"BAD INPUT standard_changed.gds: {standard[0]} has a 0.1 x 0.1 um box more on 8/0")

# Renamed name already taken
layout = db.Layout()
layout.read(tile_path)
taken = layout.create_cell("hillas_tile_" + vias[0])
taken.copy_shapes(layout.cell(vias[0]))
layout.cell("hillas_tile").insert(db.CellInstArray(taken.cell_index(), db.Trans()))
layout.write(os.path.join(folder, "name_taken.gds"))
print(f"BAD INPUT name_taken.gds: holds hillas_tile_{vias[0]} beside {vias[0]}")
