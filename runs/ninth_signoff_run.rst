==================
Ninth sign-off run
==================

This record covers the layout of the RTL that mends findings C1 (register
port under a configuration reset) and A12 (dense event pairs) of *Hillas
engine design review*. The run did not reach a layout: the top stopped in its
global route stage. Release 1.1 (commit cf82878, *Eighth clean sign-off run*)
stays the signed-off layout, and it does not hold the two mends.

What was run
============

``make signoff SIGNOFF_FLAGS=--record`` at eight threads, in a fresh clone of
the commit named below, with a build folder that held only the tile's stage
databases. Those were built on the same machine just before, from the same tile sources, with
``make tile`` (the tile's RTL did not change), and the tile's GDS, LEF and
netlist have release 1.1's sha256 (``595ee43e...``, ``d0c5c5c3...``,
``d9c758b9...``, *release 1.1 manifest*).

============================  ===========  ====================================
Attempt                       Commit       End
============================  ===========  ====================================
First, 21:12 UTC              b2ae0dd      top placement diverged (below)
Second, 22:01 UTC             e333baf      top global route stage stopped on
                                           DPL-0036 at 22:31; the run's next
                                           step tried the top again and stopped
                                           the same way at 22:51
============================  ===========  ====================================

In the second attempt the top's placement database is that of a placement
trial at a density of 0.64 (below): the same ``flow/scripts/place.tcl`` on the
same inputs at the same thread count, in a side clone of b2ae0dd with the
density that e333baf commits, copied into the run's build folder, after which
the stage's report was run again there. Every later stage ran in the run.

Tile
====

``SIGNOFF PASS hillas_tile: 27 passed; not applicable: lock, frozen, macros,
rebuilt, levels, faults, record`` in both attempts. The tile's sign-off runs
the top-level bench, so its bench, coverage, mutant and gate-level groups ran
on the mended RTL. Setup +0.065 ns, hold +0.017 ns, 22.99 mW, as release 1.1.

Top
===

Synthesis: 54,139 cells and 10,499 flops (release 1.1: 48,049 cells). The own
queues hold 143 entries against 94.

Placement. At the density of 0.62 the second timing-driven pass diverged::

    CHECK placement wirelength 156872723 um over 52639 nets, 2980.2 um a net
    Error: place.tcl, 53 global placement diverged: 2980.2 um a net

The movable cells fill 50.0 % of the free area at the start of placement
(``GPL-0019``). Trials at eight threads in side clones:

=========  ==================  =====================  =========================
Density    Mean wire a net     Setup, placed (ideal)  Utilization, own area
=========  ==================  =====================  =========================
0.64       71.4 um             +0.071 ns              56.3 % (``FAIL``)
0.67       70.4 um             +0.144 ns              56.2 % (``FAIL``)
=========  ==================  =====================  =========================

The utilization column is ``scripts/check_floorplan.tcl`` on each placed
database: ``FAIL utilization 56.3 % of 2572560 um2 (target 52 % within 4
points)``. Release 1.1 placed at 51.9 %. 0.64 was taken as the smaller step
from the setting that routed.

Clock tree: setup +0.301 ns and hold +0.039 ns after the stage; root to flop
3.104 to 3.854 ns, skew 0.750 ns at slow before the balance, and after it
3.113 to 3.718 ns, skew 0.605 ns.

Global route stage (``logs/5_1_grt.log``)::

    Metal2   188805  108682  57.56%   1 /  5 /  851
    Metal3   568819  326365  57.38%   7 /  1 / 3776
    Metal4   470423  114312  24.30%   0 / 28 /  354
    Metal5   544142  183841  33.79%   4 /  1 /  210
    Total   1772189  733200  41.37%  12 / 35 / 5191
    worst slack max -3.010
    final |  0 |  115 |  0 |  0 |  40 |  +0.0% |  -0.234 |  -3.1 |  -0.9 |  9 | u_results.u_solve.u_cordic.x_reg\[24\]$_DFFE_PN0P_/D
    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire30205
    [INFO DPL-0035]  wire30209
    [ERROR DPL-0036] Detailed placement failed.

Release 1.1's global route had 100 overflows and +0.008 ns of setup. Here the
route overflowed 5,191 times, three quarters of them on Metal3, setup on the
route's parasitics was -3.010 ns before repair and -2.817 ns at the start of
sizing (``u_results.u_solve.suu[35]``), sizing left -0.234 ns on 9 endpoints
of the solve, and detailed placement could not legalize two buffers that the design
repair had inserted on long wires, within its reach of 100 rows.

Diagnosis and next step
=======================

The deeper own queues add about 113,000 um2 of placed cells (4.4 points of
the top's own area) to a strip whose outline
was derived for 52 % (*Hillas engine specification*, section 9.1), and the
placed strip then holds 56.3 % of its area, more than the project's floorplan
check allows and more than any strip that has routed here. The overflow and
the solve's lost setup follow from the fuller strip; where the two buffers
stood and which paths the detours lengthened was not looked up. The outline
for the mended RTL is to be derived again at 52 %: about 213,000 um2 more of
the top's own area, or about 11 more strip rows, a die of about 7.44 million
um2, inside the specification's limit of 8,040,000 um2 but above release 1.1's
7,233,000. The other way is storage that costs less than the 25-bit registered
entries of the own queues. Neither was tried in this run.

The run's excerpts of the unit benches of both mends are in
``runs/rtl_mends_1_2.txt``.
