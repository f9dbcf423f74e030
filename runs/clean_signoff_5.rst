=========================
Fifth clean sign-off run
=========================

This record covers one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 200ec88 with an empty build folder, started at 12:57 UTC on
2026-12-27. Every layout stage ran at eight threads. Against the commit of
*Fourth clean sign-off run* (125db9c, release 1.0.1) it changes three
things, all aimed at hand-off views that do not depend on the checkout of one
commit:

- ``scripts/netlist_paths.py`` takes the checkout's absolute path out of
  both levels' synthesized netlists. In the top's netlist, synthesis had
  named the results of one inlined function of the collector stage after
  the source file's absolute path
  (``u_collector_0.own_step$func$/var/cache/.../rtl/hillas_collector_stage.v:156...``,
  30 nets over the six collector stages), and those names reached the
  routed netlist, DEF, SPEF and GDS. The script leaves the paths relative to
  the checkout (``rtl/hillas_collector_stage.v``), in the names and in the
  source attributes, and changes no line's order.
- ``scripts/gds_dates.py`` sets the library and structure dates that the
  stream writes to zero, as KLayout writes them with its timestamp option
  off. The tile GDS of the third and fourth clean runs, whose DEFs are the
  same, differed in 360 bytes, all of them in those dates.
- ``make handoff`` runs ``scripts/handoff_paths.py``, which fails when any
  hand-off file names the checkout, plainly or with its slashes escaped as
  DEF and SPEF write them. On the fourth clean run's hand-off set it fails
  in 6 files (the top's GDS, both netlists and the three SPEF files); the
  hand-off's failing cases show it failing on both forms. ``make
  repro-bad``, run in CI, shows the two other scripts failing on a stream
  cut short, a missing file and the root ``/``.

The pending list was empty. Nothing else ran beside the run but the checks
described under *Checkout paths* and each level's ``signoff run
--release``.

Checkout paths
==============

While the run built the tile, the tile's placement was compared across
checkouts. Each placement database was dumped to DEF; those of the third,
fourth and this run are their runs' own, and the two longer-path clones were
built with ``make place-tile`` at eight threads:

====================================  ==========================  ============
Flow and checkout                     Tile placement DEF, SHA-1   Against 1.0.1
====================================  ==========================  ============
125db9c, third clean run's clone      927aa8ef...                 same
125db9c, fourth clean run's clone     927aa8ef...                 same
125db9c, clone under a longer path    927aa8ef...                 same
200ec88, this run's clone             8be6421e...                 2 flops
200ec88, clone under a longer path    8be6421e...                 2 flops
====================================  ==========================  ============

The release flow placed the tile alike under three absolute paths of two
lengths, and the new flow placed it alike under two. The new flow's tile
placement differs from the release's in the orientation of two flops
(``u_moments.g_sum[0].high[11]`` and ``g_sum[1].high[11]``, N and FN
swapped), although its netlist differs only in the text of the source
attributes; the cause in the placer was not looked for. The difference was
gone by the end of the tile's flow (section *Layouts*). The longer-path
clones were built at the lowest priority beside this run's tile and were
removed afterwards; no other stage was compared across checkouts, and no
whole hand-off set was built in a second checkout.

Layouts
=======

Both levels came out as in *Third clean sign-off run* and *Fourth clean
sign-off run*. The tile's final DEF, netlist, abstract and three Liberty
views have the same SHA-1 as the fourth run's, and its GDS is the fourth
run's with the dates set to zero, byte for byte (SHA-1 2d4f36bf... for
both). The top's placement DEF and final DEF equal the fourth run's once
that run's clone path is taken out of its 30 net names (final DEF SHA-1
f1953b96... for both); this run's final DEF names no checkout. Every
figure line of both levels' stage logs (``FIGURES``, ``CLOCK``, ``ROUTE``,
``ECO``, worst slack and total negative slack: 85 lines for the tile, 131 for
the top) is equal to the fourth run's, once the clone path is taken out.
The top's GDS was not compared with the fourth run's: its net name
properties changed length, so the files cannot match byte for byte, and no
XOR of the two was run.

Tile
====

The tile's sign-off, run beside the top's build, ended in ``SIGNOFF PASS
hillas_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt,
levels, faults, record``, with every figure equal to the fourth clean
run's: setup +0.112 ns (``chain_in_sum[43]`` to ``u_chain.link_sum[43]``),
hold +0.052 ns at fast, port skew 0.235 ns, mutants 28 of 30 and 20 of 20,
coverage 100 %, IR 0.055 %, 24.4 mW. The run left ``runs/signoff.csv``
unchanged, since its figures are those already recorded. ``signoff run
--release`` of the tile, started at the lowest priority once the tile's
sign-off had ended, ended in ``SIGNOFF PASS hillas_tile: 28 passed``
(record 17 of 17).

Top
===

The top's sign-off ended in ``SIGNOFF PASS hillas_top: 29 passed; not
applicable: lock, frozen, rebuilt, faults, record``, with the figures of the
third and fourth clean runs:

=============================  ==================================
Figure                         Result
=============================  ==================================
Setup, slow                    +0.077 ns (``u_results.u_solve``
                               ``.wide_abs_cuv`` to ``work1[71]``)
Hold, fast                     +0.010 ns (+0.0098 ns,
                               ``u_outbuf.u_sram_out_1``
                               ``.pin_data[13]`` to ``A_DIN[13]``)
Port skew                      0.267 ns ``clk`` at slow (limit 0.5)
Mutants                        26 of 30 (86.7 %), 15 of 20 control
Coverage                       99.7 % lines and branches
IR drop                        0.283 % VDD, 0.297 % VSS
Power                          215.4 mW on the workload (typical)
drc, lvs, gatesim              pass (drc on the kit's main rules)
=============================  ==================================

The hand-off's fresh timing session read the same worst slack as sign-off
(top func: +0.0772 ns setup slow, +0.0098 ns hold fast). Both manifests
name the commit as a clean tree, and ``scripts/handoff_paths.py`` found
none of the 29 hand-off files naming the checkout. The run left
``runs/signoff.csv`` unchanged.

Own checks
==========

Every project check passed in the run, and every failing case failed:

======================  ==============================================
Check                   Result
======================  ==============================================
``flat-timing``         7,224 tile-port paths within 100 ps, worst
                        -0.055 ns (``u_tile_2/surv_data[29]``)
``clock-latency``       pass: block 3.514 to 4.178 ns, skew 0.663 ns
                        slow, 0.324 ns fast; tile alone 0.415 ns slow
``scan-flush``          pass: tile 2 chains, 2,602 cycles in 33 s; top
                        16 chains, 3,678 cycles in 434 s
``tm2-spacing``         pass at both levels
``check-floorplan``     pass: tile 58.7 %, top 51.9 %
``floorplan-report``    tile 64.5 % after the tree, 64.7 % routed; top
                        58.0 % and 58.8 %
``chain-latency``       7 cycles (limit 8)
``fourstate``           pass
``power-sources``       pass, 469 feed points
``ir-sum``              pass: VDD 0.338 %, VSS 0.352 %
hand-off paths          pass: 29 files; the failing case (a netlist
                        naming the checkout, a SPEF line naming it
                        escaped) failed in 2 files
======================  ==============================================

``make signoff`` ended with status 0 (``signoff end 2026-12-27T17:00:29Z
status 0`` in ``build/flow/signoff_times.txt``).

Release checks
==============

The tile's ``signoff run --release`` passed (section *Tile*). The top's,
started at the lowest priority beside the top's sign-off once the top's GDS
was written, compared its figures with the row of ``runs/signoff.csv`` that
the third clean run wrote for the same layouts: it ended in ``SIGNOFF PASS
hillas_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``
(record 19 of 19, drc 1,526 s), from 16:38 to 17:05 UTC. Both release runs
used the commands of ``make release``, each started outside ``make`` at the
lowest priority.

Wall time
=========

``build/flow/signoff_times.txt`` of the run::

    signoff start 2026-12-27T12:57:49Z commit 200ec88116b98250d82afe606e0b467d59eeeacd
    tile 2159 s status 0 2026-12-27T13:33:48Z
    tile-signoff+top 10995 s status 0 2026-12-27T16:37:03Z
    top-signoff+checks 1180 s status 0 2026-12-27T16:56:43Z
    ir-sum+handoff 226 s status 0 2026-12-27T17:00:29Z
    signoff end 2026-12-27T17:00:29Z status 0

The top's stage times are read from the dates of its stage databases and
logs:

==================================  ===========  ==========================
Part                                Time         Ended (UTC)
==================================  ===========  ==========================
tile to GDS and views               36 min       13:33:48
tile sign-off beside the top build  3 h 3 min    16:37:03
  synthesis to placement            9 min        13:43:06
  clock tree and balance            12 min       13:54:47
  global route                      11 min       14:06:14
  detailed route                    55 min       15:00:46
  final stage (repair, antennas)    1 h 19 min   16:19:23
  gate enables, routed ECO, GDS     18 min       16:37:03
top sign-off, own checks            19 min 40 s  16:56:43
IR sum, hand-off                    3 min 46 s   17:00:29
whole ``make signoff``              4 h 3 min
==================================  ===========  ==========================

The run took 1 h 3 min less than the fourth clean run on the same layouts.
Most of the difference is in the top's final stage (1 h 19 min against
1 h 55 min) and routed ECO: in the fourth run ``make drc-extra`` ran beside
the top's build until 09:21 UTC at the lowest priority and still took cores
from it, while in this run only the two short placements of *Checkout
paths* (about 6 minutes each, at the lowest priority, during the tile's
flow) and each level's ``signoff run --release`` (the tile's during the top's
detailed route, the top's beside the top's sign-off) ran beside it. The
open item of a clean run over about five hours is closed by this run, on
a machine with nothing else running.

Hand-off after the run
======================

The run's hand-off set showed that the SPEF files (``*DATE``) and the SDC
headers (the sha256 of the routed database, whose bytes differ between two
builds of one layout, and of the dated SPEF) still change from build to
build (section *Margins and what would be tried next*). Commit 152598b,
after the run, changes only the hand-off: the SPEF copies have their
``*DATE`` line cleared (the copy step fails unless exactly that line
differs), and the SDC headers name the sha256 of the routed DEF and of the
hand-off SPEF copy. ``make handoff`` of that commit was then run on two
builds of the tile's layout:

- in this run's clone (3 min 45 s): every check passed, both manifests name
  commit 152598b as a clean tree, no file names the checkout, and the fresh
  timing session read the sign-off figures again (top func +0.0772 ns setup
  slow, +0.0098 ns hold fast; tile +0.1125 ns and +0.0518 ns);
- in the fourth clean run's clone (2 min 47 s), after ``scripts/gds_dates.py``
  had been applied to that build's tile GDS, which the release 1.0.1 flow had
  streamed with dates: it stopped, as it must, at the path check, on the
  top's GDS, both netlists and three SPEF files, which hold that clone's
  path; the tile's files had been written by then.

The tile's 16 hand-off files of the two builds have the same sha256, file
for file. Commit ac38b7c then moved the SPEF copy step into one macro and
added its failing case (a SPEF without a ``*DATE`` line); its ``make
handoff`` in this run's clone passed (3 min 53 s), the failing case failed,
and the tile's files kept their sha256 but for the six SDC files, whose
headers name the new commit. The top's set was not compared across builds, since the fourth
run's top carries the old net names. The manifest in
``runs/release_1_0_2_manifest.txt`` is the run's own, from commit 200ec88.

Margins and what would be tried next
====================================

The layouts are those of the third and fourth clean runs, so the worst
paths and margins recorded in *Third clean sign-off run* stand unchanged
(top hold +0.010 ns at an SRAM data pin, top setup +0.077 ns, tile hold
+0.052 ns, model against flat -0.055 ns of its 100 ps), and so does its list
of what would be tried next (the SRAM data pins' hold in the routed ECO
against a margin of its own, the strip tree's 0.44 ns, the final stage's
antenna rounds).

One weakness is new in this record. The hand-off files no longer name the
checkout, and the GDS no longer changes with the date of streaming, but two
kinds of hand-off file still change from build to build of one layout: the
SPEF files carry the date of extraction (``*DATE``), and the SDC files'
headers name the commit and the sha256 of the routed database and of the
parasitics, and the database itself differs in its bytes between two builds
of the same layout (seen in the tile's floorplan, grid and placement
databases of the third, fourth and fifth runs and in its final database of
the fourth and fifth; not looked into). Of the tile's 16 hand-off files of
this run, the LEF, both netlists and the three Liberty views have the same
sha256 as release 1.0.1's; the GDS differs by its dates alone; the SPEF
files by their date line; the SDC files by their headers. Commit 152598b
clears the first two causes in the hand-off (section *Hand-off after the
run*); the database's changing bytes stay unexplained, and the release's
own ``make signoff`` was not run again on that commit.
