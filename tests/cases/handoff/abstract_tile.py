#!/usr/bin/env python3
# ============================================================================
# abstract_tile.py
# Top GDS copy with the tile streamed as an outline
# ============================================================================
# Usage: abstract_tile.py TOP.gds OUTPUT.gds
# The tile cell keeps only its outline box on the boundary layer, as a stream
# that found the tile's abstract instead of its layout would leave it.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tile = layout.cell("hillas_tile")
if tile is None:
    print("BAD INPUT no hillas_tile cell")
    sys.exit(1)
box = tile.bbox()
tile.prune_subcells()
tile.clear_shapes()
tile.shapes(layout.layer(189, 4)).insert(box)
layout.write(sys.argv[2])
print(f"BAD INPUT gds: hillas_tile reduced to its outline {box}")
