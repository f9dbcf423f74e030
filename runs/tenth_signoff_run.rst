==================
Tenth sign-off run
==================

This record covers the layout of the RTL that mends findings C1 (register
port under a configuration reset) and A12 (dense event pairs) of *Hillas
engine design review*, on the outline derived again for it. Both levels
passed sign-off: ``SIGNOFF PASS hillas_tile: 27 passed`` and ``SIGNOFF PASS
hillas_top: 29 passed``, at commit 983eaed. The run was not a clean build from an
empty folder, and ``make release`` was not run on its layouts, so it is not a
release in the sense of run record *Releases* (below, *What was run*).

Outline
=======

*Ninth sign-off run* placed the mended top at 56.3 % of release 1.1's own
area, and its global route overflowed 5,191 times, nearly all of it between
x = 4,000 and 5,200 um at the height of tiles 4 and 5: nets of the solve at
the strip's east end detoured over the tiles, where the top has no Metal3.
The strip was derived again at 52 % from that placement (*Hillas engine
specification*, section 9.1): 1,051,327 um2 of the top's own cells and
395,908 um2 of SRAMs need 130.6 rows, and the strip now has 131 rows
(495.18 um). The die is 5,264.16 x 1,413.72 um, 7,442,049 um2, 3.0 % larger
than release 1.1's. The tile is unchanged. The supply feed points were
written again from the new grid (445 points, ``make
power-sources-update``).

What was run
============

All runs at eight threads (detailed routes at twelve), in side clones on
this machine:

===========================  ==============================================
Step                         Where and how
===========================  ==============================================
Tile                         stage databases of a same-source build, whose
                             GDS, netlist and DEF have release 1.1's
                             sha256 (``595ee43e...``, ``d9c758b9...``); a
                             rebuild with ``make tile`` from an empty folder
                             on the new outline's sources gave the same
                             three files byte for byte
Top placement trials         ``make grt-top`` from the top's floorplan, at
                             densities 0.62 and 0.64 side by side
Top layout                   ``make top`` from the 0.62 trial's global
                             route: route, final stage, gate-enable and
                             path passes, GDS
Tile sign-off                ``make signoff-tile SIGNOFF_FLAGS=--record``
                             in a clone of commit 983eaed
Top sign-off and checks      in the same clone, the last two steps of
                             ``make signoff`` with ``SIGNOFF_FLAGS=--record``
                             (``signoff-top``, every own check and its
                             failing case, ``floorplan-report``, then
                             ``ir-sum`` and ``handoff``), with ``make -o``
                             on every stage database and stamp
===========================  ==============================================

The top's databases were built in a tree that differed from commit 983eaed
only in the comment above ``place_density`` in
``flow/hillas_top/stage_settings.tcl`` and in the specification's text. A
rebuild of placement to global route in the commit's own tree gave the same
wirelength (3,630,835 um over 52,141 nets), the same overflow on every layer
and the same slacks at global route; its placed database differs in the
orientation of three cells (``place21620`` and two flops of
``u_collector_1``), the detailed placer's flip that the README lists for the
tile. That rebuild's databases were not carried further. ``make -o`` kept
make from redoing stages whose stamps had been written in the other tree.
The sign-off command's lock group was not applicable in the side clone
(``there is no ../shared/lock``); ``make ci`` compares the lock.

Placement
=========

At the start of placement the movable cells fill less of the free area
than in the ninth run, and both densities converged:

=========  ===============  ==============  ============  ==================
Density    Mean wire a net  Setup, placed   Hold, placed  Own area
=========  ===============  ==============  ============  ==================
0.62       69.6 um          +0.068 ns       -0.527 ns     51.8 % (``PASS``)
0.64       69.3 um          -0.018 ns       -0.514 ns     51.8 % (``PASS``)
=========  ===============  ==============  ============  ==================

``PASS utilization 51.8 % of 2791444 um2 (target 52 % within 4 points)``
for both. The placement at 0.62 holds 54,319 own cells, 1,050,712 um2.

Clock tree and global route
===========================

=================================  ===================  ===================
Figure                             0.62                 0.64
=================================  ===================  ===================
Clock tree stage, setup / hold     +0.182 / +0.041 ns   +0.047 / +0.041 ns
Root to flop, slow, before the     2.666 to 3.491 ns,   2.545 to 3.668 ns,
balance                            skew 0.824 ns        skew 1.122 ns
After the balance                  2.962 to 3.455 ns,   3.066 to 3.716 ns,
                                   skew 0.493 ns        skew 0.650 ns
Global route overflow              40 / 19 / 43 / 2     40 / 20 / 50 / 1
(Metal2 / 3 / 4 / 5)               = 104                = 111
Setup / hold after the stage       +0.033 / +0.050 ns   -0.179 / +0.050 ns
=================================  ===================  ===================

Release 1.1 had 100 overflows and +0.008 ns at global route. 0.62 was taken
and committed (983eaed): it is release 1.1's setting, its tree needed less
balancing, and it left no setup miss at global route.

Detailed route and routed ECO
=============================

Detailed route from 02:01 to 02:54 UTC ended with 0 violations. The final
stage left setup -0.596 ns (TNS -1.125 ns) and hold +0.036 ns on extracted
parasitics, clock 2.924 to 3.449 ns at slow (skew 0.525 ns), no antenna
violation after its second round. The gate-enable pass changed no slack.
The path pass sized 45 cells on 13 endpoints under 0.06 ns and rerouted 320
nets::

    worst slack max 0.107
    tns max 0.000
    worst slack min 0.033
    ROUTE slew violations 0
    ROUTE capacitance violations 0

so the second path pass did not run.

Sign-off
========

Tile: ``SIGNOFF PASS hillas_tile: 27 passed; not applicable: lock, frozen,
macros, rebuilt, levels, faults, record``. Setup +0.065 ns, hold +0.017 ns
(fast), mutants 28 of 30 and 20 of 20, coverage 100 %, 22.99 mW: the figures
of release 1.1, whose tile layout this is.

Top: ``SIGNOFF PASS hillas_top: 29 passed; not applicable: lock, frozen,
rebuilt, faults, record``.

=============================  ============================================
Figure                         Top
=============================  ============================================
Setup, slow                    +0.107 ns
Hold                           +0.033 ns fast, +0.141 ns slow
Port clock skew                0.193 ns
Die                            7,442,049 um2 (5,264.16 x 1,413.72 um)
Synthesized cells              54,139
Bench                          640 cycles an event at six lanes
Coverage                       99.7 % lines, 99.7 % branches
Mutants                        26 of 30, 16 of 20 (control)
Static IR drop                 0.255 % VDD, 0.282 % VSS
Power                          204.96 mW on the workload (typical)
DRC, router violations         0, 0
=============================  ============================================

The mutant survivors are all 6, 12, 17 and 31 and control 100, 101, 102 and
107, the draw of ``make ci`` on the mended RTL (*Hillas engine design
review*, section 2).

Own checks (``build/flow/signoff_times.txt``: ``top-signoff+checks 1618 s
status 0``), each with its failing case failing:

===============================  ==========================================
Check                            Result
===============================  ==========================================
``check-floorplan``              both levels pass; top 51.8 % of its own
                                 area at placement
``floorplan-report``             top 51.8 % placed, 56.7 % after the tree,
                                 57.1 % routed; tile 58.1, 64.5, 64.6 %
``flat-timing``                  7,224 paths, worst -0.068 ns
                                 (``u_tile_4/rst_n``, setup slow), none over
                                 0.100 ns
``clock-latency``                root to flop 2.842 to 3.451 ns, skew
                                 0.609 ns at slow; 1.253 to 1.509 ns, skew
                                 0.256 ns at fast; tile pin to flop 1.211
                                 to 1.491 ns, skew 0.279 ns
``chain-latency``                7 cycles
``fourstate``                    passes, 400 cycles
``scan-flush``                   16 chains of the top (3,728 cycles), 2 of
                                 the tile
``tm2-spacing``                  passes at both levels
``power-sources``                445 feed points match the routed grid
``ir-sum``                       0.313 % VDD, 0.339 % VSS
===============================  ==========================================

Then ``ir-sum`` and ``handoff`` ran (``ir-sum+handoff 590 s status 0``;
``signoff end 2026-12-30T06:13:10Z status 0``). The hand-off wrote 29 files,
none naming the checkout (``HANDOFF_PATHS PASS``), and ``HANDOFF_GDS PASS``.
Its manifests name commit 983eaed with one path differing,
``runs/signoff.csv``, which the sign-off runs' ``--record`` rewrote before
the hand-off. ``make handoff-doc`` then wrote the integration notes' tables
from these layouts.

``runs/hillas_top_place.png`` and ``runs/hillas_top_route.png`` were drawn
from this run's top databases with ``flow/scripts/image.tcl``, the commands
of ``make images``, after the run.

Not run
=======

``make drc-extra`` (the kit's extra rules) was not run on this top GDS.
The top's layout was not built from an empty build folder in one ``make
signoff``. ``make release`` was run on these layouts in the side clone after
this record was first written: ``SIGNOFF PASS hillas_tile: 28 passed`` and
``SIGNOFF PASS hillas_top: 30 passed``, the lock not applicable there.
*Eleventh sign-off run* built the same layouts in one clean ``make
signoff``.
