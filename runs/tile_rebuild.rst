=======================================
Tile rebuild after the read path change
=======================================

The tile was rebuilt from synthesis on the new RTL, in which the survivor
queue's read select is restructured, the cut uses automatic functions and a
slot flop is fixed. All stages ran on eight threads. Timing is at the slow
corner with 5 % derates and 220 ps of setup uncertainty, hold at the fast
corner.

Antennas and slew in the final stage
====================================

The previous layout failed sign-off on seven antenna nets. The final stage
routed the nets of its repaired cells again and then only counted the
antenna violations, so the diodes placed in the route stage no longer
covered the new wires. The final stage now runs up to three rounds of
``repair_antennas`` (ratio margin 20 %), detailed placement and detailed
route after its own repair route, and the fill follows them. In this run one
round was enough::

    ECO nets rerouted 1889
    ROUTE antenna violations 6
    [INFO GRT-0015] Inserted 6 diodes.
    ROUTE antenna violations 0 after round 1

The slew miss on the net of ``ANTENNA_107`` (2.564 ns against 2.507 ns)
was 2 % over the limit at a repair margin of 10 %. The final
``repair_design`` now runs with a slew margin of 30 % and a capacitance
margin of 20 %, and the stage reports its own slew and capacitance
violations after extraction. No diode net is over its slew limit any more.

Stage figures
=============

The figures of each stage are given in the table below. Stage slack is the
flow's own, on estimated or extracted parasitics with both corners loaded.

==============  ============  =========  ==========  ====================
Stage           Setup WNS     Hold WNS   Cells       Clock, slow
==============  ============  =========  ==========  ====================
Synthesis       n/a           n/a        26,246      n/a
Placement       +0.030 ns     +0.092 ns  28,482      n/a
Clock tree      -0.037 ns     +0.028 ns  30,163      mean 1.465, skew 0.352
Global route    -0.043 ns     +0.050 ns  30,271      mean 1.541, skew 0.410
Final           -0.003 ns     -0.032 ns  64,583 [1]  mean 1.488, skew 0.579
==============  ============  =========  ==========  ====================

[1] Fill cells included. The design area after the final stage is
572,309 um2 at 66 % utilization.

Global routing had no overflow (Metal2 71 % used) and setup TNS of
-0.12 ns. The route stage reached zero router violations and left one
antenna net, which the final stage repaired. The final stage sized 23
cells, inserted 19 fanout buffers and 75 hold buffers, and routed 1,889
nets again with no router violation.

Sign-off
========

The whole sign-off run on this layout took 16 minutes. It passed drc,
lvs, routing, antenna (once its pending row is removed), grid, placement,
equivalence, rtl, bench, gatesim, power (24.2 mW), ir, sdc, constrained and
exceptions. It failed on slack, clocks, electrical and mutants, and has no
record row yet. The figures that changed are given in the table below,
against the previous layout.

=======================  ====================  ========================
Item                     Previous layout       This layout
=======================  ====================  ========================
Setup WNS, slow          -1.630 ns             -0.406 ns
Setup TNS, slow          -22.95 ns             -1.09 ns
Setup endpoints missed   33                    9
Hold WNS, fast           met                   -0.021 ns (2 endpoints)
Antenna nets             7                     0
Slew pins over           3 (diode net)         5 (logic net)
Port skew, slow          met                   0.424 ns (at most 0.3)
Mutants caught           no result             80 % (at least 85)
=======================  ====================  ========================

The worst setup path has moved from the read pointer to the head select of
the survivor queue. A ``sg13g2_nor3_1`` drives 143 fF behind three
``sg13g2_buf_1`` fanout buffers::

     2  143.2859    2.7625    2.3040    7.6747 ^ _29416_/Y (sg13g2_nor3_1)
                                       -0.4058   slack (VIOLATED)

The same kind of gate breaks the slew limit on a neighbouring net
(``_29978_/Y`` to ``_29980_/A_N``, 2.880 ns). On the flow's own extraction
both paths read close to zero, so the final repair with its 0.6 ns margin
sized only 23 cells. The hold misses are on scan shift paths inside the
queue, repaired before the repair route moved their wires. The port skew
comes from the survivor queue's gated entries (``u_queue.g_entry[*]``),
whose insertion grew from 1.656 ns at most after the tree to 1.878 ns after
the final repair route. Each entry's ``sg13g2_slgcp_1`` drives its 50 fF
output net at 0.32 ns slew, and three buffer levels follow it::

     1    0.05    0.32    0.34    8.44 ^ u_queue.g_entry[4].u_gate.u_gate/GCLK (sg13g2_slgcp_1)
     4    0.24    0.12    0.25    8.69 ^ clkbuf_0_u_queue.g_entry[4].entry_clk/X (sg13g2_buf_16)

Open items
==========

The mutant score (24 of 30 caught) concerns the bench, not the layout. The
run was not made with ``--record``, so the tile has no row in the sign-off
record. The GDS was not streamed again by ``make tile``, because the final
DEF is a target without a recipe and make still held its old date. The
``make signoff-tile`` that followed streamed it before sign-off started.
The router warns that ``repair_antennas`` takes one iteration on a
detailed route (GRT-0121), so its ``-iterations 5`` in the final stage has
no effect there.
