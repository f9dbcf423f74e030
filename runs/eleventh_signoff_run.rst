=====================
Eleventh sign-off run
=====================

This record covers one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 906f79b with an empty build folder, started at 14:26 UTC on
2026-12-30 and ended at 19:06 UTC with status 0 (4 h 40 min). No stage database came
from elsewhere and no ``make -o`` was used. The RTL is that which mends
findings C1 and A12 of *Hillas engine design review*, on the strip of 131
rows (*Hillas engine specification*, section 9.1). Both levels passed
sign-off with the lock compared, every own check passed and each failing
case failed, and ``make release`` then passed at both levels on the run's
layouts. Commit 906f79b is release 1.2 (*Releases*).

The run used the committed thread counts: eight threads for the stages,
twelve for the top's detailed routes.

Layouts
=======

Each file named below was compared byte for byte (``cmp``) with the one
that *Tenth sign-off run* signed off, built there from side builds of the
same sources:

=========================================  ====================================
Files                                      Against *Tenth sign-off run*
=========================================  ====================================
Tile: final GDS, netlist, DEF              same bytes (sha256 ``595ee43e...``,
                                           ``d9c758b9...``, ``89fd5d33...``);
                                           release 1.1's tile
Top: placement, global route, detailed     same bytes
route, final stage, gate-enable pass;
final database, DEF, netlist, GDS
Top: final SPEF                            same but for its ``*DATE`` line
Hand-off, both levels                      17 of 29 files same sha256; the 12
                                           SDC files differ in the header line
                                           that names the commit
=========================================  ====================================

So the three cells in another orientation that *Tenth sign-off run* saw in
a rebuild of the top's placement from commit 983eaed did not appear in this
build of a later commit with the same stage sources.

The top's flow figures are therefore those of *Tenth sign-off run*: 104
overflows at global route (+0.033 ns), detailed route with 0 violations,
setup -0.596 ns (TNS -1.125 ns) and hold +0.036 ns after the final stage,
the gate-enable pass rerouting 2 nets, and the path pass ending at setup
+0.107 ns and hold +0.033 ns with no slew or capacitance violation.

Verdicts
========

================================  =============================================
Part                              Verdict
================================  =============================================
Tile, ``signoff run``             ``SIGNOFF PASS hillas_tile: 28 passed; not
                                  applicable: frozen, macros, rebuilt, levels,
                                  faults, record``
Tile, ``signoff run --release``   ``SIGNOFF PASS hillas_tile: 29 passed; not
                                  applicable: frozen, macros, rebuilt, levels,
                                  faults`` (record 17 of 17), beside the top's
                                  build, 15:47 to 16:06 UTC
Top, ``signoff run``              ``SIGNOFF PASS hillas_top: 30 passed; not
                                  applicable: frozen, rebuilt, faults,
                                  record``
Top, ``signoff run --release``    ``SIGNOFF PASS hillas_top: 31 passed; not
                                  applicable: frozen, rebuilt, faults``
                                  (record 19 of 19), beside the top's
                                  sign-off, 18:15 to 18:54 UTC
Project checks                    all pass, and each failing case fails
Hand-off                          16 files (tile) and 13 (top), read back in
                                  a fresh timing session; none names the
                                  checkout (``HANDOFF_PATHS PASS: 29
                                  files``); ``HANDOFF_GDS PASS``; manifests
                                  name commit 906f79b as a clean tree
                                  (``runs/release_1_2_manifest.txt``)
================================  =============================================

The ``--record`` runs wrote to ``runs/signoff.csv`` the figures that it
already held, so the clone's tree stayed clean. The top's figures:

=============================  ============================================
Figure                         Top
=============================  ============================================
Setup, slow                    +0.107 ns
Hold                           +0.033 ns fast
Die                            7,442,049 um2 (5,264.16 x 1,413.72 um)
Cells                          54,139 synthesized; 54,319 placed (the
                               top's own cells); 10,499 flops
Bench                          640 cycles an event at six lanes
Mutants                        26 of 30, 16 of 20 (control)
Static IR drop                 0.255 % VDD, 0.282 % VSS
Power                          204.96 mW on the workload (typical)
Cell area                      1,197,197 um2
drc (main rules), lvs          pass
=============================  ============================================

The tile's figures are release 1.1's: setup +0.065 ns, hold +0.017 ns
(fast), 21,857 cells synthesized, mutants 28 of 30 and 20 of 20, coverage
100 %, IR drop 0.058 %, 22.99 mW.

Project checks
==============

``top-signoff+checks 2575 s status 0`` (the top's sign-off, every own check
and its failing case, ``floorplan-report``):

========================  ==================================================
Check                     Result
========================  ==================================================
check-floorplan           pass (tile 58.1 %, top 51.8 % at placement);
                          failing case fails
floorplan-report          tile 58.1 % placed, 64.5 % after the tree, 64.6 %
                          routed; top 51.8, 56.7, 57.1 %
fourstate                 pass, 400 cycles; failing case fails
chain-latency             pass, 7 cycles (limit 8); failing case fails
tm2-spacing               pass at both levels; failing case fails
clock-latency             flat slow 2.842 to 3.451 ns, skew 0.609 ns; flat
                          fast 1.253 to 1.509 ns, skew 0.256 ns; tile pin to
                          flop 1.211 to 1.491 ns, skew 0.279 ns (slow);
                          failing case fails
flat-timing               pass: 7,224 paths, worst -0.068 ns (``u_tile_4/
                          rst_n``, setup slow); worst flat hold slack on a
                          tile port +0.141 ns fast (``u_tile_2/surv_data
                          [29]``); failing case fails (10 of 3,612 paths)
scan-flush                pass: 16 top chains, 35,969 flops (3,728 cycles
                          in 648 s), 2 tile chains; failing case fails
power-sources             pass, 445 feed points; failing case fails
ir-sum                    pass: VDD 0.0580 % + 0.2549 % = 0.3129 %, VSS
                          0.0576 % + 0.2815 % = 0.3391 % (at most 3 %);
                          failing case fails
========================  ==================================================

Wall time
=========

``build/flow/signoff_times.txt`` of the run::

    signoff start 2026-12-30T14:26:18Z commit 906f79bef7bb88822b2fa1cc42282a770e456ac1
    tile 3057 s status 0 2026-12-30T15:17:15Z
    tile-signoff+top 10702 s status 0 2026-12-30T18:15:37Z
    top-signoff+checks 2575 s status 0 2026-12-30T18:58:32Z
    ir-sum+handoff 476 s status 0 2026-12-30T19:06:28Z
    signoff end 2026-12-30T19:06:28Z status 0

The top's stages, from the files' times: global route done at 15:49,
detailed route to 16:42 (53 min), final stage to 17:42, gate-enable pass to
17:55, path pass and GDS to 18:15. The tile's and the top's release runs ran
beside the run at lower priority, which lengthened the steps they shared.

After the run, ``make images`` drew ``runs/hillas_tile_place.png``,
``hillas_tile_route.png``, ``hillas_top_place.png`` and
``hillas_top_route.png`` from the run's databases, and ``make
handoff-doc`` wrote the integration notes' tables from its layouts; they
came out the same as the committed tables.

Not run
=======

``make drc-extra`` (the kit's extra DRC rules, which the top's sign-off
configuration sets aside; 9,091 s on release 1.1's top GDS) was not run on
this run's top GDS.

SRAM pins
=========

``make sram-pins`` timed this run's routed top after the run, one corner
loaded a session, over all 344 timed data, address and control pins of the
eight SRAMs (``runs/sram_pins_release_1_2.txt``). The worst hold margin is
+0.041 ns at the fast corner (``u_outbuf.u_sram_out_1.u_macro``
``A_DIN[2]``) and +0.158 ns at the slow one (``u_sram_cal_1.u_macro``
``A_DIN[24]``); the worst setup margin is +3.968 ns (slow, ``u_sram_cal_1``
``A_WEN``). ``make sram-pins-bad`` stopped with ``SRAM_PINS FAIL`` as it
should. The sign-off's electrical group gives the worst SRAM output load as
61.97 fF against its 64 fF limit at the slow corner
(``u_sram_cal_1.u_macro`` ``A_DOUT[5]``).
