=====================================
First sign-off of the routed top
=====================================

The top of the rebuild (*Top rebuilt on the retimed RTL*) had reached a clean
detailed route, but its final stage stopped twice before it could write a
database. The first stop was a name collision in the clock fanout split,
which named its buffers ``clkfanout_N`` from 1 again although the clock tree
stage had already used those names::

    Error: final.tcl, 33 invalid command name "NULL"

The split now skips names that exist. The second stop came from the
incremental global route that follows the repair, on wires that fill the
strip::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental route now allows congestion and leaves the patch to the
detailed router, which ended with no violation.

Corner parasitics and repair rounds
===================================

Sign-off extracts with the kit's rules and scales wire capacitance by 1.12
at the slow corner and by 0.88 at the fast corner, at unchanged resistance
(its ``corners`` note, and ``C_UNIT 1.12 PF`` in its slow SPEF). The flow
had used nominal capacitance at both corners, which explained the tile's
0.4 ns gap between the flow's last setup figure and sign-off's. Every
estimate and extraction of the flow is now scaled alike, and the final
stage repairs in two rounds: buffering and sizing on the routed wires, then
sizing and hold repair on a fresh extraction, each followed by a reroute of
the changed nets.

The final stage on the same routed top then read as follows::

    worst slack max -0.249          (routed, scaled parasitics)
    worst slack min -0.108
    ECO round1 nets rerouted 470
    worst slack max 0.066
    ECO round2 nets rerouted 1431
    ROUTE antenna violations 0 after round 1
    worst slack max 0.056
    worst slack min 0.017
    ROUTE capacitance violations 1

Sign-off
========

``signoff run signoff/hillas_top.toml`` ran on this layout with every group
but mutants and drc, and drc in a run of its own. The tile inside it is the
tile of *Tile rebuild after the read path change*, with its session-one
views. The results are given in the table below.

==============  =======  ========================================================
Group           Result   Items
==============  =======  ========================================================
slack           pass     39 of 39: setup and hold in both modes at every corner
lvs, routing    pass     the tile and the SRAMs as black boxes
antenna         pass     the tile's inputs not checked (no ANTENNAGATEAREA)
grid, ir        pass     feeds at the planned points
bench, coverage pass     9 of 9 runs
equiv           pass     6 of 6, compared with ``scan_en`` low
crossings       pass     8 of 8
electrical      fail     one SRAM output, ``A_DOUT[16]``, at 69.35 fF against 64
clocks          fail     one strip register with 474.98 ps of clock slew at
                         typical against 150
structure       fail     103 constant outputs not listed
gatesim         fail     the final netlist gives wrong solve results in every run
levels          fail     the tile's own run says FAIL
record          fail     no row in ``runs/signoff.csv`` yet
==============  =======  ========================================================

Causes and fixes
================

The clock slew miss is a register that the tree builder left on a net of
its seventh level, 1.2 mm from that net's buffer. The tree stage of both
levels now moves such registers to the nearest leaf net below the same net,
so that they keep their clock and gating. On the same database 35 such
registers were found at the top and 16 in the tile.

The SRAM output reached its limit only after its net was routed again for
an antenna. The final stage now extracts once more after the antenna rounds
and repairs slew and capacitance in a third round where any limit is broken.

The constant outputs are the record bits that the record format fixes at
zero (bits 31:27 of the size, since Sq stays below 2^27, and bits 255:158).
They are listed under ``[[allow]]`` in the top's configuration.

The gate-level failure was in the first random start only, and the same
start fails the synthesized netlist once its variables are drawn alike. The
top's reset synchronizer started at 0 in that draw, so the tiles' reset was
low from time zero and never fell. Sign-off simulates the tiles from their
RTL, whose ``always @(posedge clk or negedge rst_n)`` registers then reset
only on a clock edge, and the clock-gated moment accumulators of tile 5 kept
their random start values into the first event. Equivalence holds between
the netlists, and a 10 ps reset pulse at time zero makes the final netlist
pass from the same start. In silicon the reset is level-sensitive, so the
bench now starts with both resets high and lowers them three clocks later,
and every reset still has its minimum length.
