==========================
Second clean sign-off run
==========================

This record covers one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 841e76f with an empty build folder, started at 18:49 UTC.
Every layout stage ran at eight threads. The tile was signed off. The top
was built to GDS and failed setup at sign-off on the read path of one
survivor SRAM, whose clock the final stage had delayed by a fanout split
that counted antenna diodes. The fix is committed after the run, and the
top's final stage and routed ECO were run again with it on the run's own
routed database, outside ``make``.

Tile
====

The tile came out of the fresh clone exactly as the tile of *Tile with the
hold-cell limit* (the same cell count and area at every stage, +0.123 ns
setup and +0.052 ns hold in the flow after the routed ECO). Its sign-off,
run beside the top's build, ended in SIGNOFF PASS with 27 groups passed and
the rest not applicable (lock, frozen, macros, rebuilt, levels, faults,
record).

The figures of the tile's sign-off are listed below.

=============================  ==================================
Figure                         Result
=============================  ==================================
Setup, slow                    +0.112 ns
Hold                           +0.052 ns
Clock skew, port skew          0.413 ns, 0.235 ns
Mutants                        28 of 30 (93.3 %), 20 of 20 control
Coverage                       100 % lines and branches
IR drop                        0.055 %
Power                          24.4 mW
Placed cells, cell area        30,483, 560,385 um2
drc, lvs, gatesim              pass
=============================  ==================================

Top
===

The top was built on that tile from synthesis to GDS in 80 minutes to
global route and 3 h 20 min in all. The stages before routing gave these
figures::

    CHECK placement wirelength 3670751 um over 50176 nets, 73.2 um a net
    BALANCE strip delays 0, trunk delays 12, tile flops 4.070 ns, strip registers 4.066 ns
    CLOCK block balanced slow earliest 3.611 ns (u_tile_5 earliest flop) latest 4.252 ns
      (u_collector_5.east_data[59]$_DFFE_PN0P_/CLK) skew 0.641 ns, strip mean 3.950 ns
    worst slack max -0.255      (global route, TNS -0.270 ns, 185 overflows)

The strip's own tree came out 0.44 ns longer than in *Clean sign-off run*
(mean 4.066 against 3.629 ns before the trunk delays), so the trunk took 12
delays instead of 7 and every latency is about 0.5 ns later. The cause was
not found. Latency stays under the specification's 4.6 ns, and the port
budgets follow the mean arrival, so the later tree costs no slack at the
ports.

The final stage then started from -0.278 ns setup and -0.089 ns hold, and
its first repair round ended at -0.313 ns and -0.377 ns. The worst hold
endpoint was ``u_outbuf.u_sram_out_0.u_macro/A_DIN[7]``, and after the
rounds the worst setup paths were all reads of ``u_sram_out_1``::

    0.319    4.126 ^ clkfanout_55/X (sg13g2_buf_8)
    0.064    4.189 ^ u_outbuf.u_sram_out_1.u_macro/A_CLK
    5.521    9.711 ^ u_outbuf.u_sram_out_1.u_macro/A_DOUT[28]
                     u_outbuf.u_sram_out_1.capture_data[28]$_DFFE_PP_/D
   -0.356            slack (VIOLATED)

The clock fanout split at the start of the final stage had added four
buffers (``CLOCK fanout buffers added 4``). The route stage's antenna repair
had put diodes on two clock nets: ``clknet_7_76_0_clk_regs``, which clocks
both survivor SRAMs, and the leaf of ``u_sram_out_0.pin_data``. Counted as
loads, the diodes took each net to 9, over the limit of 8, and the split put
0.32 ns of buffer ahead of both SRAM clocks. Neither the kit's fanout limit
nor sign-off's electrical check counts an antenna diode. Hold repair closed
the data pins' hold with 263 buffers, and the routed ECO sized 28 cells on
the failing paths, which left the flow at -0.180 ns setup (TNS -0.659 ns)
and +0.021 ns hold.

The fix leaves antenna diodes out of the split's load count. No stage
before routing places a diode, so the fix changes nothing up to the route
stage. On the run's ``5_2_route.odb`` the fixed split adds no buffer.

Top sign-off
============

The top's sign-off failed the slack group (38 of 39 items) on the reads of
``u_sram_out_1`` at the slow corner. Its worst paths are listed below.

==============  ===========  =============================================
Check           Slack (ns)   Path
==============  ===========  =============================================
setup, slow     -0.180       ``u_outbuf.u_sram_out_1.u_macro`` to
                             ``capture_data[28]``
setup, slow     -0.114       ``u_outbuf.u_sram_out_1.u_macro`` to
                             ``capture_data[20]``
hold, fast      +0.021       ``u_results.u_solve.alpha[3]`` to
                             ``u_results.record[115]``
hold, fast      +0.023       ``u_outbuf.u_sram_out_1.pin_data[8]`` to
                             ``u_sram_out_1.u_macro``
==============  ===========  =============================================

The slack group's miss is ``setup/func/slow_1p08V_125C: -0.17981 ns ... 11
of 22402 endpoints miss, by 0.6592 ns in all``. Every other group that ended
passed: design, size, placement, antenna, bench, structure, grid,
crossings, equiv, parasitics, electrical, corners, macros, coverage,
exceptions, clocks, constrained, sdc, gatesim (10 of 10), power, routing,
rtl, ir (0.28 % on VDD and 0.30 % on VSS at the generated feed points), lvs
(GDS merged through the prefixed tile copy) and mutants (26 of 30 and 15 of
20 in control, the same survivors as before). The drc, levels and goals groups had not ended when this was written. Eight of drc's nine parts (back, front, wells and five extra parts) had ended with no error, and its longest part, which runs single-threaded, was still running. The miss stands in
``signoff/pending`` with its figure and cause.

The project's own checks ran beside the top's sign-off. Their results on
this layout are listed below. Each failing case failed as it should, except
that of ``flat-timing``: the comparison did fail on the slowed
``east_out_core`` arc (-0.491 ns in setup at the fast corner), but the
case's own test looked for the miss in hold, where the unscaled early arc
left it, and so failed. The test now looks in setup and hold.

======================  ==============================================
Check                   Result
======================  ==============================================
``flat-timing``         7,224 tile-port paths within 100 ps, worst
                        -0.055 ns (``u_tile_2/surv_data[29]``)
crossing hold (flat)    halo and chain inputs +0.362 ns fast,
                        +1.033 ns slow; any tile input +0.199 ns fast
                        (``u_tile_2/surv_credit``), +0.593 ns slow
``clock-latency``       pass: block 3.505 to 4.270 ns, skew 0.765 ns
                        slow, 0.359 ns fast; tiles 0.413 ns
``scan-flush``          pass at both levels
``tm2-spacing``         pass at both levels
``check-floorplan``     pass: tile 58.7 %, top 51.9 % of its own area
``chain-latency``       7 cycles (limit 8)
``fourstate``           pass
``power-sources``       pass, 469 feed points
``ir-sum``              failed to run: it read the top's sign-off report
                        before the sign-off had written it, since
                        ``make signoff`` ran it beside the sign-off; the
                        recipe now runs it after the top's sign-off
======================  ==============================================

``make handoff`` wrote both levels' views, and its fresh timing session on
the hand-off set gave the top -0.180 ns setup at slow (11 endpoints below
zero) and +0.021 ns hold at fast, the sign-off's figures.

Top with the fix, from the routed database
==========================================

The final stage and the routed ECO were run again with the fix on the run's routed database, by the commands of the make recipes, at eight threads. The split added no buffer (``CLOCK fanout buffers added 0``), the first
repair round ended at -0.011 ns setup and -0.109 ns hold instead of -0.313
and -0.377 ns, and the stage ended as follows::

    CLOCK clk slow registers 10266 latency min 3.534 mean 3.843 max 4.177 skew 0.644 ns
    worst slack max -0.043      (TNS -0.107 ns)
    worst slack min 0.033
    ROUTE slew violations 1
    ROUTE capacitance violations 1

Its worst endpoints are still SRAM reads (``u_sram_out_1.capture_data[28]``
-0.043 ns, ``u_sram_cal_2.capture_data[7]`` -0.033 ns,
``u_sram_out_1.capture_data[6]`` -0.031 ns). In *Clean sign-off run* the
routed ECO took the top from -0.037 ns to +0.040 ns. The ECO of this trial
had not ended when this was written, and none of it was signed off.

=====================================  ==========  ==========
Top, flow figures                      Run         With fix
=====================================  ==========  ==========
Clock split buffers at the final stage 4           0
Setup after the first repair round     -0.313 ns   -0.011 ns
Hold after the first repair round      -0.377 ns   -0.109 ns
Setup at the end of the final stage    -0.356 ns   -0.043 ns
Hold at the end of the final stage     +0.016 ns   +0.033 ns
Latest flop, slow                      4.271 ns    4.177 ns
=====================================  ==========  ==========

Not run
=======

The IR sum of the two levels did not run (see above). ``runs/signoff.csv``
holds this run's tile figures; its top figures are still those of *Routed
ECO at both levels*, since the top's sign-off writes its figures only when
it ends. The integration notes' tables were not generated again from this
layout, and ``make release`` was not run.

Wall time
=========

The parts of the run took the wall times below (from the flow's logs and
``build/flow/signoff_times.txt``).

=====================================  ==========
Part                                   Not run
=======

The IR sum of the two levels did not run (see above). ``runs/signoff.csv``
holds this run's tile figures; its top figures are still those of *Routed
ECO at both levels*, since the top's sign-off writes its figures only when
it ends. The integration notes' tables were not generated again from this
layout, and ``make release`` was not run.

Wall time
=====================================  ==========
Tile, empty folder to views            40 min
Tile sign-off, whole                   17 min
Top synthesis to placement             13 min
Top clock tree and balance             12 min
Top global route                       13 min
Top detailed route with antennas       56 min
Top final stage                        77 min
Top routed ECO, both parts             30 min
Tile sign-off and top build, side by
side                                   3 h 21 min
=====================================  ==========

The top's final stage took 77 minutes against 53 in the first run, since it
ran beside the tile's sign-off for its first part and its repair rounds had
more to mend. The whole run to the end of the top's build took 4 h 2 min,
so with the top's sign-off (about 2 hours, most of it in one
single-threaded drc part) a clean run needs about 6 hours.
