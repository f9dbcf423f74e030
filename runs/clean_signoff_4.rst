==========================
Fourth clean sign-off run
==========================

This record covers one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 125db9c with an empty build folder, started at 07:10 UTC on
2026-12-27. Every layout stage ran at eight threads. Against the commit of
*Third clean sign-off run* (33352f0) it differs in four things, none of
which moves a cell or a wire: ``make signoff`` writes the hand-off views
after the top's sign-off, the scan flush's time-out is 1,800 s, the tile's
three views and GDS are written side by side, and the global router's
incremental runs take no congestion report (given one, they wrote it under
an unreadable name into the working folder). The pending list was empty.
Beside the run, ``make drc-extra`` ran on the third clean run's top GDS at
the lowest priority from 07:11 to 09:21 UTC (section *Extra DRC rules* of
*Third clean sign-off run*), and each level's ``signoff run --release`` ran
at the lowest priority beside the run's sign-off of that level.

Layouts
=======

Both levels came out as in *Third clean sign-off run*. The tile's final
DEF, netlist, abstract and three Liberty views have the same SHA-1 as that
run's. The top's final DEF differs from that run's only in the names of 30 nets,
which synthesis took from the absolute path of the source file in the clone (``u_collector_0.own_step$func$/var/cache/.../rtl/hillas_collector_stage.v:156...``);
with the clone's path replaced, the two DEFs are the same. Every stage log's
figures (placement, tree, balance, global route, final stage, both routed ECO
stages) are equal line for line. The final stage wrote no file into the
working folder.

Tile
====

The tile's sign-off, run beside the top's build, ended in ``SIGNOFF PASS
hillas_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt,
levels, faults, record``, with every figure equal to the third clean run's:
setup +0.112 ns (``chain_in_sum[43]`` to ``u_chain.link_sum[43]``), hold
+0.052 ns at fast, port skew 0.235 ns, mutants 28 of 30 and 20 of 20,
coverage 100 %, IR 0.055 %, 24.4 mW. Its recorded figures are those
already in ``runs/signoff.csv``, which the run left unchanged. ``signoff
run --release`` of the tile, started at the lowest priority once the
tile's sign-off had ended, ended in ``SIGNOFF PASS hillas_tile: 28 passed``
(record 17 of 17).

Top
===

The top's sign-off ended in ``SIGNOFF PASS hillas_top: 29 passed; not
applicable: lock, frozen, rebuilt, faults, record``, with the figures of the
third clean run:

=============================  ==================================
Figure                         Result
=============================  ==================================
Setup, slow                    +0.077 ns (``u_results.u_solve``
                               ``.wide_abs_cuv`` to ``work1[71]``)
Hold, fast                     +0.010 ns (+0.0098 ns,
                               ``u_outbuf.u_sram_out_1``
                               ``.pin_data[13]`` to ``A_DIN[13]``)
Output setup, output hold      +1.272 ns slow, +0.165 ns fast
Port skew                      0.267 ns ``clk`` at slow (limit 0.5)
Mutants                        26 of 30 (86.7 %), 15 of 20 control
Coverage                       99.7 % lines and branches
IR drop                        0.283 % VDD, 0.297 % VSS
Power                          215.4 mW on the workload (typical)
drc, lvs, gatesim              pass (drc on the kit's main rules)
=============================  ==================================

The hand-off's fresh timing session read the same worst slack as sign-off
at every level, mode and corner (top func: +0.0772 ns setup slow, +0.0098
ns hold fast). The top's manifest names the commit as a clean tree and
finds none of the 52 stage sources changed. The top's recorded figures are
those already in ``runs/signoff.csv``, which the run left unchanged.

Own checks
==========

Every project check passed in the run, and every failing case failed:

======================  ==============================================
Check                   Result
======================  ==============================================
``flat-timing``         7,224 tile-port paths within 100 ps, worst
                        -0.055 ns (``u_tile_2/surv_data[29]``); the
                        flat timing tables are byte for byte those of
                        the third clean run, so its crossing hold
                        figures stand (+0.191 ns fast on any tile
                        input, +0.362 ns on a halo or chain input)
``clock-latency``       pass: block 3.514 to 4.178 ns, skew 0.663 ns
                        slow, 0.324 ns fast; tile alone 0.415 ns slow
``scan-flush``          pass: tile 2 chains; top 16 chains, 3,678
                        cycles in 577 s (limit 1,800 s)
``tm2-spacing``         pass at both levels
``check-floorplan``     pass: tile 58.7 %, top 51.9 %
``floorplan-report``    tile 64.5 % after the tree, 64.7 % routed; top
                        58.0 % and 58.8 %
``chain-latency``       7 cycles (limit 8)
``fourstate``           pass
``power-sources``       pass, 469 feed points
``ir-sum``              pass: VDD 0.338 %, VSS 0.352 %
======================  ==============================================

``make signoff`` ended with status 0 (``signoff end 2026-12-27T12:16:58Z
status 0`` in ``build/flow/signoff_times.txt``).

Release checks
==============

The tile's ``signoff run --release`` passed (section *Tile*). The top's,
started at the lowest priority beside the top's sign-off once the top's GDS
was written, compared its figures with the third clean run's row of
``runs/signoff.csv``, which holds the same layouts: it ended in ``SIGNOFF PASS
hillas_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``
(record 19 of 19), from 11:52 to 12:25 UTC. Both release runs used the
commands of ``make release``, each started outside ``make`` at the
lowest priority.

Wall time
=========

``build/flow/signoff_times.txt`` of the run::

    signoff start 2026-12-27T07:10:52Z commit 125db9c61fd906c9e82673f1e44b369013642812
    tile 2320 s status 0 2026-12-27T07:49:32Z
    tile-signoff+top 14288 s status 0 2026-12-27T11:47:40Z
    top-signoff+checks 1445 s status 0 2026-12-27T12:11:45Z
    ir-sum+handoff 313 s status 0 2026-12-27T12:16:58Z
    signoff end 2026-12-27T12:16:58Z status 0

==================================  ===========  ==========================
Part                                Time         Ended (UTC)
==================================  ===========  ==========================
tile to GDS and views               38 min 40 s  07:49:32
tile sign-off beside the top build  3 h 58 min   11:47:40
  top placement (synthesis on)      11 min
  clock tree and balance            12 min
  global route                      14 min
  detailed route                    60 min
  final stage (repair, antennas)    1 h 55 min
  routed ECO, GDS                   26 min
top sign-off, own checks            24 min 5 s   12:11:45
IR sum, hand-off                    5 min 13 s   12:16:58
whole ``make signoff``              5 h 6 min
==================================  ===========  ==========================

The tile's views side by side saved about 3 minutes. The top's final stage
took 6 minutes longer than in the third clean run, with ``make drc-extra``
running beside it at the lowest priority until 09:21 UTC.

Margins and what would be tried next
====================================

The layouts are those of *Third clean sign-off run*, so its worst paths and
margins stand unchanged, and so does its list of what would be tried next
(the SRAM data pins' hold in the routed ECO against a margin of its own, the
strip tree's 0.44 ns, the final stage's antenna rounds). One weakness is new
in this record: 30 net names of the top's routed netlist (from one function of the collector stage) hold the
absolute path of the checkout that synthesized it, so the hand-off netlist
and DEF of two checkouts differ in those names, though not in layout (the
GDS checksums differ too; whether only by the stream's date was not read).
