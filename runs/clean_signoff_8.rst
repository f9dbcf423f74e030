==========================
Eighth clean sign-off run
==========================

This record covers one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit cf82878 (release 1.1's RTL, frozen at commit a8985ba, on the
outline of commit 82d95e3) with an empty build folder, started at 21:20 UTC
on 2026-12-28 and ended at 01:26 UTC with status 0. It is the run that builds
release 1.1. Against *Seventh clean sign-off run* (commit 9de6f31) it
changes two things:

- the routed ECO buffers a macro data output that is over its capacitance
  limit (commit 78d70e0);
- the flat-timing check times the flat design from the port reference
  registers that the tile views' reading chose (commit cf82878). Flat, the
  mean clock arrival also counted every tile register and moved the scan
  ports' budgets by 0.073 ns at the slow corner (*Hillas engine
  specification*, section 12.6).

Layouts
=======

The tile's final DEF and its slow and fast views have the seventh run's
SHA-1, and the top's databases up to the gate-enable pass of the routed ECO
(``3_place``, ``5_2_route``, ``6_1_repair``, ``6_2_gating``) are byte for byte
the seventh run's. Every figure line of the top's route, final stage and
gate-enable logs is the same (setup -0.965 ns, hold +0.017 ns at the end of
the final stage). The path pass differs as intended: it sized the same 74
cells, placed the output buffer on ``u_sram_cal_2.u_macro`` ``A_DOUT[4]``,
rerouted 308 nets and, in one antenna round, 7 more, and ended at setup
+0.087 ns and hold +0.019 ns with no slew, capacitance or antenna violation,
so the second path pass did not run.

Verdicts
========

The verdicts of both levels are listed below.

================================  =============================================
Part                              Verdict
================================  =============================================
Tile, ``signoff run``             ``SIGNOFF PASS hillas_tile: 27 passed``
Tile, ``signoff run --release``   ``SIGNOFF PASS hillas_tile: 28 passed``
                                  (record 17 of 17), run beside the top's
                                  build at two jobs and low priority, 22:26
                                  to 23:22 UTC
Top, ``signoff run``              ``SIGNOFF PASS hillas_top: 29 passed; not
                                  applicable: lock, frozen, rebuilt, faults,
                                  record``
Top, ``signoff run --release``    ``SIGNOFF PASS hillas_top: 30 passed``
                                  (record 19 of 19), after the run
Project checks                    all pass, and each failing case fails
Hand-off                          views of both levels written and read back
================================  =============================================

The top's figures, with release 1.0.2's in brackets, are listed below.

=============================  ==================================
Figure                         Result
=============================  ==================================
Die                            5,264.16 x 1,372.14 um, 7,223,165 um2
                               (8,036,654 um2, -10.1 %; target at
                               most 7,233,000)
Cells                          48,049 synthesized; 54,355 placed
                               (the top's own cells); 9,266 flops
Setup, slow                    +0.087 ns (+0.077 ns)
Hold                           +0.019 ns fast (+0.010 ns)
Port skew                      0.320 ns slow (0.267 ns; limit 0.5 ns)
Throughput                     640 cycles an event at six lanes
Mutants                        27 of 30 (90 %), 16 of 20 control
                               (80 %) (26 of 30 and 15 of 20)
Coverage                       99.7 % lines and branches
IR drop                        0.266 % VDD, 0.275 % VSS
Power                          203.7 mW on the workload (215.4 mW)
Capacitance                    worst ``u_outbuf.u_sram_out_1.u_macro``
                               ``A_DOUT[0]`` 63.36 fF against 64 fF
                               at slow (a 1 % margin)
drc (main rules), lvs          pass
=============================  ==================================

The tile's figures are the seventh run's: 775,101 um2 (12.2 % below release
1.0.2's 882,528 um2), 21,857 cells synthesized, 4,245 flops, setup +0.065 ns,
hold +0.017 ns (a thin margin), mutants 28 of 30 and 20 of 20, coverage 100 %,
IR drop 0.058 %, 23.0 mW.

The mutants not caught by the top's draw are all 6, 12 and 31 and control
100, 101, 102 and 107, the same changes as the draw of the RTL freeze. Each is
traced in section 2 of *Hillas engine design review* under the numbers of
its kind (top 6, top 14, top 31, top control 101, 102, 104 and 109).

Project checks
==============

========================  ==================================================
Check                     Result
========================  ==================================================
check-floorplan           pass (tile 58.1 %, top 51.9 % at placement)
fourstate                 pass, failing case fails
chain-latency             pass, 7 cycles (limit 8); failing case fails
tm2-spacing               pass at both levels; failing case fails
clock-latency             pass: flat slow 2.765 to 3.384 ns, skew 0.618 ns
                          (release 1.0.2: 3.514 to 4.178 ns, 0.663 ns);
                          flat fast 1.190 to 1.606 ns, skew 0.416 ns
flat-timing               pass: 7,224 paths, worst -0.067 ns (``u_tile_4/
                          rst_n``, setup slow); worst flat slack on a tile
                          port +0.116 ns hold fast (``u_tile_1/surv_data
                          [31]``); failing case fails
scan-flush                pass: 2 tile chains (2,379 cycles), 16 top chains
                          (3,317 cycles in 364 s); failing case fails
power-sources             pass, 443 feed points; failing case fails
ir-sum                    pass: VDD 0.0580 % + 0.2659 % = 0.3239 %, VSS
                          0.0576 % + 0.2752 % = 0.3328 % (at most 3 %)
hand-off                  16 files (tile) and 13 (top), read back at every
                          level, mode and corner; no file names the
                          checkout; failing cases fail
========================  ==================================================

The hand-off manifests (``runs/release_1_1_manifest.txt``) name commit
cf82878 with one path differing from it. That path is ``runs/signoff.csv``,
which the sign-off's ``--record`` had rewritten with release 1.1's figures
before the hand-off ran; no stage source differs (0 of 37 at each level).

Wall time
=========

``build/flow/signoff_times.txt`` of the run::

    signoff start 2026-12-28T21:20:08Z commit cf82878a1cf645966c7163743c3dd07653d7f976
    tile 3093 s status 0 2026-12-28T22:11:41Z
    tile-signoff+top 9480 s status 0 2026-12-29T00:49:41Z
    top-signoff+checks 1744 s status 0 2026-12-29T01:18:45Z
    ir-sum+handoff 449 s status 0 2026-12-29T01:26:14Z
    signoff end 2026-12-29T01:26:14Z status 0

4 h 6 min in all. The top's stages, from the files' times: route 22:39 to
about 23:30, final stage to 00:12, gate-enable pass to 00:28, path pass and
GDS to 00:49.

Not run
=======

``make drc-extra`` (the kit's extra rules, in one part single-threaded)
was not run within this run; section *Extra DRC rules* gives its run on
this run's GDS afterwards. Before that, its commands ran at two jobs and the
lowest priority on the seventh run's top GDS, whose layout differs from this
one only by the path pass's buffer and its reroutes, from 21:38 to 02:30 UTC
(17,505 s), and the drc group passed with the extra rules
(``runs/drc_extra_seventh_run.txt``). The project's judgement script then
failed with ``DRC_EXTRA FAIL no extra rule part``, because it looked for
``extra*.drc`` decks, which signoff 1.6d did not write at two jobs (it wrote
``extra.log`` and ``extra.lyrdb``). The script now reads each extra part's
log and marker database; on that run it passes, and ``make drc-extra-bad``
still fails as it should.

The pictures ``runs/hillas_tile_place.png``, ``hillas_tile_route.png``,
``hillas_top_place.png`` and ``hillas_top_route.png`` were drawn from this
run's databases by ``make images`` after the run. The two top pictures have
since been drawn again from *Tenth sign-off run*; the ones of this run are
in the repository's history at commit cf82878.

Top release check
=================

``signoff run signoff/hillas_top.toml --release -j 12 --out
build/flow/signoff_top_release`` was started on this run's layouts at 02:17
UTC, after the ``--record`` run had written the top's figures. It ended at 02:44 UTC
in ``SIGNOFF PASS hillas_top: 30 passed; not applicable: lock, frozen,
rebuilt, faults``, with the record group passing 19 of 19 and the same
figures as the ``--record`` run. With the tile's ``--release`` pass, the
release bars of ``make release`` are met at both levels on these layouts.

SRAM pins' hold
===============

``make sram-pins`` (``scripts/sram_pins.tcl``) timed this run's routed top
after the run, one corner loaded a session, with the flow's constraints
(scan enable free, so shift paths count too). It times all 344 data,
address and control pins of the eight SRAMs; the tied ``A_DLY``, bit-mask,
test and BIST pins are untimed and left out. Worst hold margins by pin
kind (``runs/sram_pins_release_1_1.txt``):

=======  ==============================  ==============================
Pin      Fast corner                     Slow corner
=======  ==============================  ==============================
A_DIN    +0.040 ns (``u_sram_cal_1``     +0.080 ns (``u_sram_cal_1``
         bit 13)                         bit 16)
A_ADDR   +0.033 ns (``u_sram_out_0``     +0.159 ns (``u_sram_cal_1``
         bit 2)                          bit 7)
A_WEN    +0.118 ns (``u_sram_out_0``)    +0.323 ns (``u_sram_cal_1``)
A_MEN    +0.104 ns (``u_sram_out_0``)    +0.273 ns (``u_sram_out_0``)
A_REN    +0.139 ns (``u_sram_cal_4``)    +0.483 ns (``u_sram_cal_4``)
=======  ==============================  ==============================

The worst SRAM pin is +0.033 ns at the fast corner and +0.080 ns at the slow
one, as on the seventh run's top (*Seventh clean sign-off run*, section
*SRAM pins' hold*); every figure in the table equals the seventh run's but
two, ``A_WEN`` fast and ``A_MEN`` slow, which are 0.001 ns lower. Setup at the SRAM pins is
at least +3.774 ns (slow, ``u_sram_cal_5`` ``A_WEN``). ``make
sram-pins-bad`` stops with ``SRAM_PINS FAIL`` when the master it looks for
is absent.

Extra DRC rules
===============

``make drc-extra`` ran in this run's checkout on its top GDS (sha256
d2f0397e..., the manifest's ``hillas_top.gds``) after the run, from 03:07 to
05:39 UTC on 29 December (9,091 s at signoff's default job count, beside the
rebuild of run record *Rebuild of release 1.1*). The drc group passed with the
kit's extra rules, which signoff split into six parts (``extra0`` to
``extra5``); density is not checked by the group. The judgement script of
commit cf82878 and that of the later commit both read ``DRC_EXTRA PASS 6
extra parts`` (``runs/drc_extra_release_1_1.txt``).

