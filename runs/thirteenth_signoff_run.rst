=======================
Thirteenth sign-off run
=======================

This record covers one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 30c9145 with an empty build folder, started at 08:57 UTC on
2026-12-31 and ended at 11:34 UTC with status 0 (2 h 37 min). No stage
database came from elsewhere, no ``make -o`` was used and no file time was
set by hand. The layouts are those with an antenna diode on each input of
the hardened blocks. Both levels passed sign-off with the lock compared,
every own check passed (``antenna-strict`` included) and each failing case
failed, and ``make release``, started in the clone beside the run's last
checks, passed at both levels on the run's layouts. Commit 30c9145 is release 1.3 (*Releases*).

The run used the committed thread counts: eight threads for the stages,
twelve for the top's detailed routes.

What changed before the run
===========================

Commit 30c9145 changes no stage source of either level. It makes the chain
latency check write its compiled simulation and compile log under the
mode's name (``chain_latency_pass.vvp``, ``chain_latency_bad.vvp``), as the
four-state check does, so that ``chain-latency`` and ``chain-latency-bad``
can run side by side in one build folder. In *Twelfth sign-off run* the pass
mode had read the one shared file while the bad mode wrote it, and failed
with a syntax error.

The same commit adds ``make shared-files`` to CI: each check pair that needs
no layout (four-state and chain latency) runs one mode after the other into
an empty build folder, and the check fails when the second mode writes a
file that the first wrote (``scripts/check_shared_files.py``). On commit
f246ff9 with only the check added it failed on ``chain_latency.vvp`` and
``chain_latency_compile.log``; on commit 30c9145 it passes
(``runs/shared_files_check.txt``). Its failing case ``make
shared-files-bad`` runs it on a two-mode script whose modes write one
scratch file. The other own-check pairs, which read the layouts, were read
and not run by it: each writes into files or folders named by its mode.
``.ci/run`` with an empty home folder passed on a fresh clone of commit
30c9145 (about 20 min, beside this run at the lowest priority).

Layouts
=======

Each file named below was compared byte for byte (``cmp`` or ``sha1sum``)
with the one of *Twelfth sign-off run*, built there in the main checkout
from side builds of commit 87a2081's sources:

=========================================  ====================================
Files                                      Against *Twelfth sign-off run*
=========================================  ====================================
Tile: synthesis, placement, clock tree,    same bytes
global route, final database, DEF,
netlist, GDS, LEF, three Liberty views,
clock spread
Top: synthesis, placement, clock tree,     same bytes
global route, detailed route, final
database, DEF, netlist, GDS
Top: final SPEF                            same but for its ``*DATE`` line
Hand-off, both levels                      17 of 29 files same; the 12 SDC
                                           files differ only in the header
                                           line that names the commit
=========================================  ====================================

The flow figures are therefore those of *Twelfth sign-off run*. The tile:
24,200 cells at placement (220 input diodes), -0.160 ns setup and +0.016 ns
hold at global route, +0.098 ns and +0.029 ns after its path ECO, which
found no endpoint within 0.06 ns, so its second run did not occur. The top:
56,344 cells at placement (2,024 input diodes), 70 overflows at global
route (-0.341 ns setup, +0.050 ns hold), -0.028 ns after the gate-enable
pass, and +0.114 ns setup and +0.039 ns hold after the path pass (10 cells
sized or buffered, 68 nets rerouted, 2 diodes for the router's antenna
check), with no slew or capacitance violation.

Wall times
==========

From ``build/flow/signoff_times.txt`` of the run:

===========================  ===========  ======
Step                         Wall time    Status
===========================  ===========  ======
tile                         1,436 s      0
tile-signoff+top             5,991 s      0
top-signoff+checks           1,686 s      0
ir-sum+handoff               334 s        0
===========================  ===========  ======

Verdicts
========

================================  =============================================
Part                              Verdict
================================  =============================================
Tile, ``signoff run --record``    ``SIGNOFF PASS hillas_tile: 28 passed; not
                                  applicable: frozen, macros, rebuilt, levels,
                                  faults, record``
Top, ``signoff run --record``     ``SIGNOFF PASS hillas_top: 30 passed; not
                                  applicable: frozen, rebuilt, faults,
                                  record``
Tile, ``signoff run --release``   ``SIGNOFF PASS hillas_tile: 29 passed; not
                                  applicable: frozen, macros, rebuilt, levels,
                                  faults`` (record 17 of 17), ``make release``
                                  in the clone from 11:24 UTC, beside the
                                  run's last checks and hand-off; ended 11:32
Top, ``signoff run --release``    ``SIGNOFF PASS hillas_top: 31 passed; not
                                  applicable: frozen, rebuilt, faults``
                                  (record 19 of 19), the same ``make
                                  release``, 11:32 to 11:49 UTC, after the
                                  top's ``--record`` run had written its
                                  figures
``make antenna-strict``           ``ANTENNA_STRICT PASS``: 4 gates reported,
                                  all standing (203.0 near (615, 486) um and
                                  200.1 near (3555, 248) um, on Metal3 in the
                                  top's own cells), none over 220
                                  (``runs/antenna_strict_thirteenth_run.txt``)
Project checks                    all pass, and each failing case fails
Hand-off                          16 files (tile) and 13 (top), read back in
                                  a fresh timing session (``HANDOFF_CHECK
                                  PASS``); ``HANDOFF_PATHS PASS: 29 files``;
                                  ``HANDOFF_GDS PASS``; manifests name commit
                                  30c9145 as a clean tree
                                  (``runs/release_1_3_manifest.txt``)
================================  =============================================

The ``--record`` runs wrote to ``runs/signoff.csv`` the figures that it
already held, so the clone's tree stayed clean.

Figures
=======

=============================  ======================  ======================
Figure                         Tile                    Top
=============================  ======================  ======================
Setup, slow                    +0.057 ns               +0.114 ns
Hold, fast                     +0.041 ns               +0.039 ns
Port clock skew                0.189 ns                0.164 ns
Static IR drop                 0.050 % VDD, 0.059 %    0.264 % VDD, 0.280 %
                               VSS                     VSS
Power (typical, workload)      22.87 mW                205.04 mW
Cells placed (flow)            24,200 (220 diodes)     56,344 (2,024 diodes)
Cell area (sign-off)           493,901 um2             1,209,800 um2
Coverage                       100 %                   99.7 %
Mutants                        28 of 30, 20 of 20      26 of 30, 16 of 20
Worst SRAM output load         -                       60.6 of 64 fF
=============================  ======================  ======================

Project checks
==============

``make signoff`` ran them in one ``make -k -j 3`` beside the top's sign-off,
and ``ir-sum`` after it.

========================  ==================================================
Check                     Result
========================  ==================================================
check-floorplan           pass at both levels; failing case fails
fourstate                 pass, 400 cycles; failing case fails
chain-latency             pass, 7 cycles (limit 8), beside its failing
                          case; failing case fails at its limit of 6
tm2-spacing               pass at both levels; failing case fails
clock-latency             flat slow 3.068 to 3.593 ns, skew 0.525 ns; flat
                          fast 1.330 to 1.585 ns, skew 0.255 ns; tile pin to
                          flop 1.217 to 1.587 ns, skew 0.370 ns (slow);
                          failing case fails
flat-timing               pass: 7,224 paths within 0.100 ns, worst -0.075 ns;
                          failing case fails (10 of 3,612 paths over)
scan-flush                pass: 16 top chains (3,728 cycles in 413 s), 2 tile
                          chains; failing case fails
power-sources             pass, 445 feed points; failing case fails
ir-sum                    pass: VDD 0.0495 % + 0.2636 % = 0.3131 %, VSS
                          0.0594 % + 0.2801 % = 0.3395 % (at most 3 %);
                          failing case fails
antenna-strict            pass, as above; failing case fails on the bare
                          gate only
========================  ==================================================

After the run, ``make images`` drew the four pictures from its databases,
``make handoff-doc`` wrote the integration notes' tables from its layouts,
and ``make sram-pins`` timed the top's SRAM pins, one corner a session
(``runs/sram_pins_thirteenth_run.txt``): worst hold +0.040 ns at the fast
corner (``u_outbuf.u_sram_out_1.u_macro`` ``A_DIN[5]``), worst setup
+4.097 ns at the slow one (``u_sram_cal_0.u_macro`` ``A_WEN``), the same as
in *Twelfth sign-off run*; ``make sram-pins-bad`` stopped as it should.

Not run
=======

- ``make drc-extra`` on this top GDS.
