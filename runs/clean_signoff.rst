===================
Clean sign-off run
===================

This record covers the first attempt at one ``make signoff`` from a fresh
clone with an empty build folder, on the shorter strip of 120 rows and with
the tile's hold budgets in its constraints. The attempt did not reach a
signed-off top within the session. What it built, what failed and what was
changed is given below, with the figures of each part. All layout stages ran
at eight threads, the routed ECO pinned at eight.

Tile
====

The tile was built three times in the fresh clone before ``make signoff``
started, each time from an empty build folder, as the constraints changed.

The first build carried the hold budgets (165 ps at the fast corner on the
halo and chain inputs, 105 ps on the south inputs). The final stage's hold
repair, which was allowed to cost setup, put the longest delay cell on the
chain inputs::

    6.100    7.527 ^ input external delay
    0.715    8.254 ^ hold9842/X (sg13g2_dlygate4sd3_1)
    0.176    8.431 ^ input8436/X (sg13g2_buf_16)
    0.230    8.661 ^ _40479_/Y (sg13g2_nor2b_2)
   -0.698            slack (VIOLATED)

The chain input had 0.95 ns inside its budget, while ``chain_out_*`` had
0.84 ns of setup slack, so 0.5 ns of the chain's budget moved from the output
to the input (5.6 and 1.6 ns outside), and the tile's hold repair was no
longer allowed to cost setup. The second build then met setup in the flow
(+0.049 ns) but left hold at -0.077 ns on 36 chain registers: with only the
longer delay cells on offer, which would break setup, repair added nothing.
The third build took only the shortest delay cell in the final and ECO
stages and ended in the flow at +0.026 ns setup and +0.006 ns hold.

Its sign-off, inside ``make signoff``, passed every group but one:

=============================  ==================================
Group                          Result
=============================  ==================================
slack                          setup -0.047 ns at slow on
                               ``chain_in_sum[13]`` (2 of 9,471
                               endpoints); hold +0.032 ns
mutants                        28 of 30 (93.3 %), 20 of 20 control
coverage                       100 % lines and branches
drc, lvs, routing, gatesim     pass
clocks, port skew              pass
power, ir                      24.4 mW, 0.055 %
=============================  ==================================

The failing path still held a ``sg13g2_dlygate4sd3_1`` (0.639 ns at the slow
corner). The clock tree stage's own hold repair had put it there, on
placement estimates, before the final stage's limit applied. The miss was
listed in ``signoff/pending`` and the tile's sign-off run again on the same
layout, which ended in SIGNOFF OPEN. The fix limits hold repair at the tile
to the shortest delay cell and buffers at every stage from the clock tree on,
through the level's stage settings. A tile built with it from the clock
tree in a separate clone (commit f4f93d2, the placement of the clean run)
ended its final stage at +0.123 ns setup and +0.052 ns hold in the flow, and
its whole sign-off run passed every group: setup +0.112 ns, hold +0.052 ns,
mutants 28 of 30 and 20 of 20, clock skew 0.413 ns, port skew 0.235 ns,
24.4 mW. Its only failure was the pending row of the miss itself, which
nothing failed under any more and which was then taken out. The top has not
been built on this tile.

Top
===

The top's experiments ran on the previous tile's views, in a clone of their
own, and each was judged at placement or global route.

=====================================  ==========  =============  ============
Top placement and routing              Density     Metal3 kept    Overflow
=====================================  ==========  =============  ============
120 rows, as before                    0.62        50 %           39,184
Routability driven                     0.56        50 %           diverged
Denser spread                          0.58        70 %           4,433
Metal3 capacity                        0.58        85 %           62
=====================================  ==========  =============  ============

With half of Metal3 the strip's east half was so full that global routing
detoured nets that start and end in the strip over the tiles (26,333 of the
overflows lay over tile outlines, where the capacity is zero). The rest sat
between SRAM 6 and the east end. The strip's horizontal Metal3 now keeps
85 %. The placed utilization of the top's own area is 51.9 % at every
density tried (target 52 % within 4 points).

The first ``make signoff`` started at commit a04cd86. Its top placement at a
density of 0.58 diverged in the second timing-driven pass without being
caught, and ended at an HPWL of 26.7 m against 3.9 m when the same pass was
caught and reverted at six threads::

    [INFO GPL-1001] Global placement finished at iteration 559
    [INFO GPL-1014] Final placement area: 1042252.24 (+5.73%)
    559 |   0.0989 |  2.667947e+07 |          |  5.65e-06 |

Repair then ran for a quarter of an hour without progress, and the run was
stopped by hand. Placements at 0.60 and 0.62, at eight threads on the clean
run's tile views, both reverted to a snapshot, and 0.62 gave the shorter
wires (5.93 against 6.10 m in a global route of the placed strip, 5 overflows
against 23), so the density is 0.62 again. The placement stage now stops
when the mean wire a net exceeds 150 um (79 um in a good placement).

A detailed route of the balanced tree stopped on a clock net with no load
(DRT-0222, ``clknet_3_1_2_clk``). Its four leaf buffers had been taken out
with the gates they fed when those gates moved up the tree. The balance now
takes out every clock buffer left without loads, and the route then started.

Clock tree
==========

At global route, before the balance, the strip's registers spread from 2.70
to 3.66 ns at the slow corner. The balance judges each gated branch against
the whole block, counting the SRAM clock pins and each tile's earliest and
latest flop, which the tile's flow now records (1.036 to 1.406 ns from its
clock pin at the slow corner). A second balance pass moved 35 more gates onto
the same upper nets and made the latest branch 0.18 ns later, so the stage
runs once.

============================  ============  ============
Block skew, slow corner       Before        After one pass
============================  ============  ============
Global route estimate         1.008 ns      0.732 ns
============================  ============  ============

The strip balance also read the tile's mean insertion from a file that the
flow wrote with the clock port's driver included (1.403 ns against 1.205 ns
from the pin), which set the strip about 0.2 ns late against the tiles. It
now reads the tile's own figure.

Top on the clean run's tile
===========================

After the placement fix the top was built again in the clean clone, on the
tile of the clean run (the one with the setup miss, signed off OPEN), with the
top's stage settings and the reworked balance taken from later commits. This
build is not a clean run: the clone then held commit 8620667 with
``flow/hillas_top/stage_settings.tcl`` of commit 8c6b691 and
``flow/scripts/clock_taps.tcl`` of commit a2098de. Its balance first ran against the strip's
own earliest register, an early gated branch 0.85 ns before the mean, which
put the late limit under the strip's mean: 100 gates moved, one near the
root, and the block's estimate went from 1.251 to 2.030 ns. That build was
stopped. With the limit taken from the SRAM clock pins and the tiles'
earliest flops and the move capped, the same tree went from 1.251 to
0.728 ns.

=====================================  ============  ============  ===========
Top, 120 rows, clean run's tile        Setup (ns)    Hold (ns)     Overflow
=====================================  ============  ============  ===========
Clock tree (placement estimates)       +0.037        +0.024        -
Global route                           -0.295        +0.034        152
Detailed route                         -              -             0 violations
Final stage, first extraction          -0.098        -0.145        -
Final stage, end                       -0.037        +0.020        -
Routed ECO, end                        +0.040        +0.023        -
=====================================  ============  ============  ===========

The detailed route ended with no violation after six iterations. The final
stage's two antenna rounds took 26 violations to none, and its electrical
round left four, which the routed ECO's diodes took. At the end of the final
stage the strip's registers spread from 3.004 to 3.792 ns at the slow corner
(0.788 ns, against 0.610 ns at global route), so the routed block skew, with
the tiles and SRAMs counted, is not expected under 0.8 ns. The routed ECO
found no gate enable under 0.05 ns, sized 32 cells on failing paths (buffers
of the two smallest drives on long nets, by four steps) and placed eight
diodes in two rounds, and ended in the flow at +0.040 ns setup and +0.023 ns
hold, with no slew or capacitance miss and no antenna violation.

Clock and utilization on the routed top
=======================================

``make clock-latency`` on the routed top with the clean run's tile, flat
with both levels' extracted parasitics::

    CLOCKS flat slow clk  pins 38426  latency 3.003 to 3.791 ns (mean 3.404)  skew 0.788 ns
    CLOCKS flat fast clk  pins 38426  latency 1.308 to 1.695 ns (mean 1.505)  skew 0.387 ns
    CLOCKS flat slow u_tile_0  pins 4692  latency 1.064 to 1.466 ns (mean 1.252)  skew 0.402 ns

The block's skew is within 0.8 ns at both corners, by 12 ps at the slow
corner, where the latest pins are ``u_outbuf.beat_slot[0]``. The tile with
the hold-cell limit reaches its latest flop 36 ps later (1.442 against
1.406 ns from its pin), so on that tile the margin may not hold.

``make floorplan-report``:

==========  ==============  ===============  ==============
Level       Placement       After the tree   Routed
==========  ==============  ===============  ==============
tile        58.7 %          64.3 %           64.4 %
top         51.9 %          57.8 %           58.3 %
==========  ==============  ===============  ==============

Top sign-off, first groups
==========================

The top's whole sign-off run on this layout passed its first 14 groups within
three minutes, among them slack, electrical, antenna, crossings, equiv and
macros. The worst paths of its timing reports:

==============  ===========  =============================================
Check           Slack (ns)   Path
==============  ===========  =============================================
setup, slow     +0.040       ``u_outbuf.u_sram_out_1.u_macro`` to
                             ``u_outbuf.u_sram_out_1.capture_data[7]``
setup, slow     +0.054       ``u_results.u_solve.u_cordic.x_reg[18]`` to
                             ``y_reg[21]``
hold, fast      +0.035       ``u_framer.thr_window[0]`` to
                             ``u_collector_3.own_slot[10].slot[19]``
hold, fast      +0.039       ``u_collector_5.beat_slot[2].slot[33]`` to
                             ``own_slot[7].slot[8]``
==============  ===========  =============================================

The SRAM read path keeps 40 ps and hold 35 ps: both are thin, and the tile
that this top was built on is not the tile of the committed scripts.

Later groups and own checks
===========================

Later in the same sign-off run gatesim (10 of 10), power, routing, rtl, lvs
(on the GDS merged through the prefixed tile copy), mutants, coverage,
clocks, constrained, sdc and exceptions passed. The project's own checks on
the layout passed too:

======================  ==============================================
Check                   Result
======================  ==============================================
``flat-timing``         7,224 tile-port paths within 100 ps, worst
                        -0.068 ns; worst flat hold on a tile input
                        +0.333 ns fast, +1.001 ns slow
                        (``u_tile_3/chain_in_sum[0]``)
``scan-flush``          tile 2 chains, 2,602 cycles; top 16 chains,
                        38,501 flops, 3,678 cycles
``tm2-spacing``         pass at both levels
``clock-latency``       pass (above)
``check-floorplan``     pass at both levels
======================  ==============================================

With the hold budgets inside the tile, crossing hold grew from +0.069 ns to
+0.333 ns at the fast corner.

``make handoff`` on this layout wrote both levels' views, passed the GDS
check against the prefixed tile copy, and its fresh timing session on the
hand-off set gave the top +0.040 ns setup at slow and +0.035 ns hold at fast,
the sign-off's figures. Its failing cases failed as they should. The tile's
views in that set are the clean run's tile, whose slow setup is -0.047 ns.

Not run
=======

The top's sign-off drc, ir, levels and goals groups had not ended when the
session stopped, so this top has no verdict. Its ir group had failed at once
in that run: the configuration's power sources still lay on the north edge
of the 133-row die::

    ERROR ir    0 of 2 items passed, 623 s
      error drop/VDD: power.sources: ['TopMetal1', 48.96, 1480.76] lies on no wire of VDD

The feed points are now generated from the routed grid (make power-sources,
which failed on the old list). A separate ``signoff run --only ir,drc`` on
the same layout with the generated list then passed both: ir 0.28 % on VDD
and 0.30 % on VSS at 238 and 231 feed points, and drc with no error in any
part, on the GDS merged through the prefixed tile copy (7,372 s, 7,063 s of
it in one single-threaded part). The integration notes' tables were not
generated again from this layout. The top's slack
figures above come from its sign-off's timing reports; the flow figures are
marked as such. The top was not built on the tile of the committed scripts.

Wall time
=========

=====================================  ==========
Part                                   Wall time
=====================================  ==========
Tile, empty folder to views            40 min
Tile sign-off, whole                   19 to 25 min
Tile from the repair stage (make)      21 min
Top placement                          5 min
Top clock tree                         5 min
Top balance and global route           11 min
Top detailed route with antennas       42 min
Top final stage                        53 min
Top routed ECO, both parts             about 35 min
=====================================  ==========

The top's final stage spends most of its time in detailed routes after each
repair and antenna round (about 13 minutes each at the top), and the whole
top sign-off took 2 hours on the previous layout, 1 h 46 min of it in one
single-threaded drc part. A clean run of both levels therefore needs about
6 hours, more than the 5 that a session allows once the work of the session
is counted. What would be tried next: one antenna round inside the route
stage only, since the final stage's own rounds rerun the whole detailed
route, and the top's sign-off started without drc beside the hand-off views.
