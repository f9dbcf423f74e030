#!/usr/bin/env python3
# ============================================================================
# gen_tm2_bad.py
# Writes a GDS with two close wide TopMetal2 lines
# ============================================================================
# Usage: gen_tm2_bad.py OUTPUT.gds [--map LAYER_MAP]
# Four pairs of lines, 100 um apart. Only the first pair breaks the rule, so
# the TopMetal2 spacing check must report exactly one close pair.

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_tm2_spacing import topmetal2_layer  # noqa: E402

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--map", default=os.path.join(platform, "sg13g2.map"))
options = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_bad")
index = layout.layer(db.LayerInfo(*topmetal2_layer(options.map)))

# Wide pairs 3 um apart over 60 um, 5 um apart over 60 um, 3 um apart over 50 um
for base, length, gap in ((0.0, 60.0, 3.0), (100.0, 60.0, 5.0), (200.0, 50.0, 3.0)):
    cell.shapes(index).insert(db.DBox(0.0, base, length, base + 6.0))
    cell.shapes(index).insert(db.DBox(0.0, base + 6.0 + gap, length, base + 12.0 + gap))

# Narrow pair, 4 um wide and 3 um apart over 60 um
cell.shapes(index).insert(db.DBox(0.0, 300.0, 60.0, 304.0))
cell.shapes(index).insert(db.DBox(0.0, 307.0, 60.0, 311.0))

layout.write(options.output)
