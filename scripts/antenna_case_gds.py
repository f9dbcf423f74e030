#!/usr/bin/env python3
# ============================================================================
# antenna_case_gds.py
# Writes the strict antenna check's test layout
# ============================================================================
# Usage: antenna_case_gds.py OUT.gds
#
# The layout's top cell antenna_case holds two copies of one gate whose poly
# is joined through Cont, Metal1 and Via1 to a Metal2 wire of 0.3 x 60 um
# (18 um2 over a gate of 0.13 x 0.5 um, a ratio of about 277 against the
# kit's 200):
#   - "bare" at the origin, with nothing else on the net: the check must
#     report it;
#   - "guarded" 100 um east, with a diffusion of 1 um2 joined to the gate's
#     Metal1: the check must not report it.
# Layer numbers are those of the kit's layer map (Activ 1, GatPoly 5,
# Cont 6, Metal1 8, Metal2 10, Via1 19, datatype 0).

import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = 1, 5, 6, 8, 10, 19


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_case_gds.py OUT.gds")
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layer = {n: layout.layer(n, 0) for n in (ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1)}

    def box(number, x0, y0, x1, y1):
        top.shapes(layer[number]).insert(kdb.DBox(x0, y0, x1, y1))

    def gate_with_wire(x, guarded):
        box(ACTIV, x + 0.0, 0.0, x + 1.0, 0.5)          # transistor, gate 0.13 x 0.5
        box(GATPOLY, x + 0.45, -0.3, x + 0.58, 1.6)     # poly over the field
        box(CONT, x + 0.435, 1.2, x + 0.595, 1.36)      # contact on field poly
        box(METAL1, x + 0.36, 1.05, x + 0.67, 1.51)
        box(VIA1, x + 0.42, 1.185, x + 0.61, 1.375)
        box(METAL2, x + 0.36, 1.13, x + 60.36, 1.43)    # 60 x 0.3 um wire
        if guarded:
            box(ACTIV, x - 3.0, 1.0, x - 2.0, 2.0)      # 1 um2 diffusion
            box(CONT, x - 2.58, 1.42, x - 2.42, 1.58)
            box(METAL1, x - 2.66, 1.05, x + 0.67, 1.66)

    gate_with_wire(0.0, False)
    gate_with_wire(100.0, True)
    layout.write(sys.argv[1])
    print(f"ANTENNA_CASE written {sys.argv[1]}: bare gate at x 0, guarded gate at x 100")


if __name__ == "__main__":
    main()
