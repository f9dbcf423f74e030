=========================
Routed ECO at both levels
=========================

The last setup, electrical and antenna misses of *Tile closure on sign-off
parasitics and balanced clocks* and *Top on the closed tile* were repaired on
the routed databases by a new stage, ``eco_paths.tcl``, which runs after the
final stage of each level. It works inside one incremental global route,
destroys the wires of every net whose cells changed or moved, and routes them
again. All runs used eight threads.

Tile chain input
================

The tile's one miss was the input path of ``chain_in_sum[0]``. Its input
buffer sat at the west pin, the gate that clears the sum sat 39 um further in,
and a second buffer beside that gate drove 294 um of wire to the register::

    0.109    7.698 ^ input8415/X (sg13g2_buf_8)
    0.175    7.873 ^ _40510_/Y (sg13g2_nor2b_2)
    0.194    8.067 ^ place6171/X (sg13g2_buf_8)        73 fF
   -0.335    8.021   library setup time
   -0.056            slack (VIOLATED)

Upsizing the second buffer made it worse in a trial (-0.085 ns), because its
larger input loads the weak gate. The ECO moves the gate next to the register
and removes the buffer, so the strong input buffer drives the wire and the
gate drives only the register. A useful-skew delay on the register's clock
was ruled out, since the register is already on one of the latest leaves
(1.438 ns against a tile maximum of 1.439 ns) and the tile's skew would pass
0.5 ns. The stage rerouted 9 nets, placed one diode on the new long input
net, and raised the flow's setup from -0.008 ns to +0.063 ns.

Top read paths and electrical limits
====================================

The four setup misses of the top were read paths of ``u_outbuf.u_sram_out_1``,
whose outputs each drive a ``sg13g2_buf_1`` that repair_design had placed on a
long net (0.31 to 0.36 ns a stage). A trial in the sign-off's own timing on
its parasitics showed that ``sg13g2_buf_4`` there clears the worst path. The
ECO sizes every cell of the two smallest drives with a stage over 0.2 ns on a
path under 0.06 ns of slack, a buffer by four steps. The same pass sized the
``sg13g2_buf_1`` that drove 353 fF to two tiles' ``thr_window[3]``, and gave
``u_sram_cal_5`` a clock buffer of its own beside its clock pin, since the pin
hung on a 1 mm tree net with 0.411 ns of slew at the fast corner.

The first pass sized 15 cells and added one clock buffer and one hold buffer
(109 nets rerouted, detailed route from 431 violations to none). Its diode
step found only two of the three antenna pins, because a pin name with
escaped brackets was lost when the pin was stored. A second pass with that
fixed sized one more buffer and placed the last diode.

The flow's figures before and after are given in the table below.

=========================  ===========  ===========  ===========
Figure (flow)              Before       First pass   Second pass
=========================  ===========  ===========  ===========
Setup WNS, slow            -0.136 ns    +0.030 ns    +0.075 ns
Setup TNS                  -0.388 ns    0            0
Hold WNS, fast             +0.010 ns    +0.027 ns    +0.027 ns
Antenna nets               2            1            0
Slew and capacitance pins  2            0            0
=========================  ===========  ===========  ===========

Clock balance trial
===================

A first version of the stage also worked on the block's clock skew (0.834 ns
against 0.8). It gave the four calibration SRAMs that are clocked before the
earliest register a clock buffer each, and moved 43 late leaves of the gated
branches of ``u_results.sum_slot`` and ``u_outbuf.beat_slot`` one level up
their trees. Hold repair then found 182 endpoints (worst -0.393 ns at
``u_results.sum_slot[1].slot[35]`` SCD) and added 114 buffers, 965 nets were
rerouted, and detailed routing stalled::

    [INFO DRT-0199]   Number of violations = 10486.
    [INFO DRT-0199]   Number of violations = 4941.
    [INFO DRT-0199]   Number of violations = 3902.
    [INFO DRT-0199]   Number of violations = 3758.
    [INFO DRT-0199]   Number of violations = 3732.

The run was stopped after five iterations, and both parts were taken out of
the stage. The block's clock skew stays open. It needs the strip's tree to be
balanced before routing.

Sign-off
========

``signoff run signoff/hillas_tile.toml --record`` on the ECO tile ended in
SIGNOFF PASS, with the new bench test ``tile_ports`` (a stand-alone tile
driven at its own ports) in its bench::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      12 of 12 items passed
    SIGNOFF PASS hillas_tile: 27 passed

``signoff run signoff/hillas_top.toml --record`` then ran on the ECO top
with every group::

    PASS  slack        39 of 39 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 6379 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS hillas_top: 30 passed

The sign-off figures before and after are given in the table below.

==========================  ==============  ==============  ==============  ==============
Figure (sign-off)           Tile before     Tile after      Top before      Top after
==========================  ==============  ==============  ==============  ==============
Setup WNS, slow             -0.056 ns       +0.015 ns       -0.136 ns       +0.075 ns
Failing setup endpoints     1               0               4               0
Hold WNS, fast              +0.054 ns       +0.054 ns       +0.010 ns       +0.027 ns
Antenna nets                0               0               2               0
Slew and capacitance pins   0               0               2               0
Mutants, all / control      83.3 % / 100 %  90 % / 100 %    86.7 % / 75 %   86.7 % / 75 %
DRC                         clean           clean           not run         clean
==========================  ==============  ==============  ==============  ==============

The tile's worst setup path is now ``chain_in_sum[20]``, another chain input
with the same 6.1 ns budget. The top's drc took 1 h 46 min of the run, and
found nothing on the layout with the Metal5 obstructions over the grid's via
pads. The top's mutants before the ECO come from a separate ``--only
mutants`` run. The project's own checks on these layouts are flat timing
(7,224 paths, worst -0.089 ns, pass), the IR sum (0.34 % VDD, 0.37 % VSS,
pass), scan flush of all 16 chains (pass), TopMetal2 spacing (pass),
check-floorplan (fails on the top's placed utilization, 47.1 %) and clock
latency, which still fails on the block's skew (0.842 ns, latency 3.024 to
3.866 ns).

The top's path ECO ran twice on this layout, the second time with the
antenna pin names fixed, and its gate-enable ECO had run four times on the
layout before. A clean ``make`` runs each once, and has not been run on these
scripts.
