========
Releases
========

Each release of the block is the commit of one clean ``make signoff`` from
a fresh clone with an empty build folder, and its layouts passed ``signoff
run --release`` at both levels. Releases 1.0, 1.0.1 and 1.0.2 have the same
layouts but for 30 net names; release 1.1 has the area revision's,
release 1.2 the mended RTL's, and release 1.3 the same RTL with an antenna
diode on each input of the hardened blocks. They are listed below.

=======  ========  ============================  =================================
Release  Commit    Built by                      Layouts
=======  ========  ============================  =================================
1.0      33352f0   *Third clean sign-off run*    120-row strip, die 5,609.76 x
                                                 1,432.62 um
1.0.1    125db9c   *Fourth clean sign-off run*   those of release 1.0
1.0.2    200ec88   *Fifth clean sign-off run*    those of release 1.0, with 30 net
                                                 names of the top changed
1.1      cf82878   *Eighth clean sign-off run*   area revision, 120-row strip, die
                                                 5,264.16 x 1,372.14 um
1.2      906f79b   *Eleventh sign-off run*       mends of findings C1 and A12,
                                                 131-row strip, die 5,264.16 x
                                                 1,413.72 um
1.3      30c9145   *Thirteenth sign-off run*     release 1.2's RTL and die, with
                                                 input diodes at both levels
=======  ========  ============================  =================================

Design state
============

The releases are built from the RTL frozen at commit 404a388 ("Solve
controls decoded a step ahead"), the last commit before them that changed
``rtl/``. Every layout and sign-off figure of the releases comes from that
RTL. A later RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage from the freeze on.

The cell counts are well above the plan's estimates: about 30,000 placed
cells a tile against 15,000, and 52,345 at placement (about 58,000 after the
clock tree and repair) in the top's own logic against 16,000, which is also
above the 32,000 ceiling. The 52,345 cells are those of the placement of
*Clean sign-off run*, from which the outline was derived. The committed
flow's baseline placement in *Module regions for the top's strip* holds
52,414. ``LANES`` is 6. At three lanes the tile synthesized to 24,893 cells
against 25,948 at six (4 % fewer), so neither setting comes near the
estimate, and six keeps the planned 640-cycle event.

Layouts of the releases
=======================

*Third clean sign-off run* is the clean ``make signoff`` of commit 33352f0.
*Fourth clean sign-off run* (commit 125db9c) and *Fifth clean sign-off run*
(commit 200ec88) built the same layouts and gave the same figure for every
target that they measured. The pictures and the integration tables were made
from the third run alone. The targets table of the README (section *Targets
and results*) names for each figure the run whose record gives it.

In the fifth run the tile's final DEF, netlist and views have the same
checksums as in the third and fourth, and the tile's GDS is the fourth run's
with its dates set to zero. The top's final DEF differs from the fourth
run's only in 30 net names, which now hold the source file's path relative
to the checkout instead of the checkout's absolute path. No hand-off file of
release 1.0.2 names the checkout, and its GDS no longer changes with the
date of streaming. The run's SPEF files and SDC headers still changed from
build to build. Commit 152598b, after the release, changes the hand-off
alone so that they do not (section *Release 1.0.2*).

The top's sign-off configuration sets the kit's extra DRC rules aside, as
the top's release does. ``make drc-extra`` ran them on the release 1.0 top
GDS, and the drc group passed with them in 7,831 s (*Third clean sign-off
run*, section *Extra DRC rules*, excerpt in
``runs/drc_extra_release_1_0.txt``). They were not run on the GDS of
releases 1.0.1 and 1.0.2.

Release 1.0
===========

Release 1.0 is commit 33352f0, the commit of *Third clean sign-off run*.
Later commits change only documents, run records, the checks' failing
cases, the order of ``make signoff``'s last steps (the hand-off views now
wait for the top's sign-off report), the scan flush's time-out, the tile's
views written side by side, the incremental global routes' report option,
the checkout path taken out of the synthesized netlists, the dates taken
out of the GDS, and the SPEF and SDC copies of the hand-off. A fresh clone
of the release commit or of a later one therefore builds the same layouts.
*Fourth clean sign-off run* built them from release 1.0.1 and *Fifth clean
sign-off run* from release 1.0.2, the latter with 30 net names changed.

The verdicts of the release are listed below.

===============================  ============================  ==============================================
Part                             Run                           Verdict
===============================  ============================  ==============================================
Tile, ``signoff run``            *Third clean sign-off run*    SIGNOFF PASS, 27 groups
Tile, ``signoff run --release``  same layouts, beside the      SIGNOFF PASS, 28 groups (the record compared)
                                 top's build
Top, ``signoff run``             *Third clean sign-off run*    SIGNOFF PASS, 29 groups
Top, ``signoff run --release``   same layouts                  A first run beside the ``--record`` run failed
                                                               only the record group, which it compared with
                                                               the top's last recorded figures (133-row die)
                                                               before this run had written its own (die area
                                                               8.0367e+06 against 8.3123e+06 recorded). Run
                                                               again once the record was written, it ended in
                                                               SIGNOFF PASS, 30 groups (record 19 of 19).
Project checks                   *Third clean sign-off run*    All pass. ``scan-flush`` of the top timed out
                                                               in the run (900 s), so ``make signoff`` ended
                                                               with status 1, and it passed when run again on
                                                               the same layouts (614 s).
Hand-off views                   ``make handoff``              16 files for ``hillas_tile`` and 13 for
                                                               ``hillas_top``, each with its sha256 in the
                                                               manifest (``runs/release_1_0_manifest.txt``).
                                                               The fresh timing session on the hand-off set
                                                               equals sign-off at every level, mode and corner.
===============================  ============================  ==============================================

Open at the release were the open items of the README (section *Open
items*) of that commit.

Release 1.0.1
=============

Release 1.0.1 is commit 125db9c, the commit of *Fourth clean sign-off run*.
Against release 1.0 it changes no layout. ``make signoff`` writes the
hand-off views after the top's sign-off, the scan flush's time-out is
1,800 s, the tile's views are written side by side, and the global router's
incremental runs take no congestion report (which they had written under an
unreadable name into the working folder). Its ``make signoff`` from a fresh
clone ended with status 0. The verdicts are listed below.

===============================  ============================  ==============================================
Part                             Run                           Verdict
===============================  ============================  ==============================================
Tile, ``signoff run``            *Fourth clean sign-off run*   SIGNOFF PASS, 27 groups
Tile, ``signoff run --release``  same layouts, beside the      SIGNOFF PASS, 28 groups (record 17 of 17)
                                 top's build
Top, ``signoff run``             *Fourth clean sign-off run*   SIGNOFF PASS, 29 groups
Top, ``signoff run --release``   same layouts, beside the      SIGNOFF PASS, 30 groups (record 19 of 19),
                                 top's sign-off                11:52 to 12:25 UTC
Project checks                   *Fourth clean sign-off run*   All pass, and each failing case fails (scan
                                                               flush of the top 577 s).
Extra DRC rules                  ``make drc-extra``            drc group PASS with them on the release 1.0 top
                                                               GDS (7,831 s). Not run on this run's GDS, whose
                                                               layout is the same.
Hand-off views                   ``make handoff`` in           16 files for ``hillas_tile`` and 13 for
                                 ``make signoff``              ``hillas_top``, each with its sha256. Both
                                                               manifests name the commit as a clean tree
                                                               (``runs/release_1_0_1_manifest.txt``). The
                                                               fresh timing session on the hand-off set equals
                                                               sign-off at every level, mode and corner.
===============================  ============================  ==============================================

Open at the release were the open items of the README of that commit, the
checkout paths in net names among them.

Release 1.0.2
=============

Release 1.0.2 is commit 200ec88, the commit of *Fifth clean sign-off run*,
and it is signed off at both levels. Against release 1.0.1 it changes no
cell or wire. The synthesized netlists of both levels hold no checkout path
(30 net names of the top now read ``rtl/hillas_collector_stage.v`` where
they held the checkout's absolute path), the GDS streams carry zero dates,
and ``make handoff`` fails when a hand-off file names the checkout. Its
``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty
build folder, at eight threads, took 4 h 3 min and ended with status 0. It
built both levels to GDS, ended in ``SIGNOFF PASS hillas_tile`` and
``SIGNOFF PASS hillas_top``, passed every project check and wrote the
hand-off views. The verdicts are listed below.

===============================  ============================  ==============================================
Part                             Run                           Verdict
===============================  ============================  ==============================================
Tile, ``signoff run``            *Fifth clean sign-off run*    SIGNOFF PASS, 27 groups
Tile, ``signoff run --release``  same layouts, beside the      SIGNOFF PASS, 28 groups (record 17 of 17),
                                 top's build                   14:12 to 14:29 UTC
Top, ``signoff run``             *Fifth clean sign-off run*    SIGNOFF PASS, 29 groups (setup +0.077 ns, hold
                                                               +0.010 ns)
Top, ``signoff run --release``   same layouts, beside the      SIGNOFF PASS, 30 groups (record 19 of 19),
                                 top's sign-off                16:38 to 17:05 UTC
Project checks                   *Fifth clean sign-off run*    All pass, and each failing case fails (scan
                                                               flush of the top 434 s, no hand-off file
                                                               naming the checkout).
Extra DRC rules                  ``make drc-extra``            drc group PASS with them on the release 1.0 top
                                                               GDS (7,831 s). Not run on this run's GDS, whose
                                                               DEF is the same but for 30 net names.
Hand-off views                   ``make handoff`` in           16 files for ``hillas_tile`` and 13 for
                                 ``make signoff``              ``hillas_top``, each with its sha256. Both
                                                               manifests name the commit as a clean tree
                                                               (``runs/release_1_0_2_manifest.txt``). The
                                                               fresh timing session on the hand-off set equals
                                                               sign-off at every level, mode and corner.
===============================  ============================  ==============================================

Commit 152598b, after the release, changes only ``make handoff``. The SPEF
copies have their ``*DATE`` line cleared, and the SDC headers name the
checksums of the routed DEF and of the SPEF copy. Its ``make handoff`` on
the fifth run's layouts passed with the sign-off figures in the fresh timing
session. Its manifests are not those of
``runs/release_1_0_2_manifest.txt``, which the release run wrote.

Three open items of release 1.0.1 are closed in release 1.0.2. The 30 net
names of the top that held the checkout's absolute path now hold
``rtl/hillas_collector_stage.v``, and the GDS checksums no longer change
with the date of streaming (the dates are now zero). ``make handoff`` fails
when a hand-off file names the checkout. A clean run took 4 h 3 min in
*Fifth clean sign-off run*, with nothing but its release runs and two short
placements beside it, while the fourth run's 5 h 6 min had ``make
drc-extra`` running beside the top's build. On the second machine of
section *Rebuild of release 1.0.2 on a second machine* a clean run took
6 h 51 min.

Open at the release are the open items of the README (section *Open
items*).

Rebuild of release 1.0.2 on a second machine
============================================

One clean ``make signoff`` of commit 69c3d80 was run from a fresh clone with
an empty build folder, at eight threads, on another machine. Against release
1.0.2 that commit changes no stage of the flow that builds the layouts. It
adds ``make repro-bad`` to CI (commit e4a2036), the hand-off's SPEF and SDC
change of commit 152598b, the SPEF copy step of commit ac38b7c with its
failing case, and documents. The run's logs are not in the repository, and
only the figures given here are.

The run ended with status 0, with the figures of the targets table of the
README. Its hand-off files were compared by sha256 with the manifests of
release 1.0.2 (``runs/release_1_0_2_manifest.txt``), with the results
listed below.

==========================  ============================================
Hand-off files              Against the release 1.0.2 manifests
==========================  ============================================
GDS, both levels            same sha256, the top's GDS included
LEF, both levels            same sha256
Netlists, both levels       same sha256
Liberty views of the tile   same sha256
SPEF, both levels           differ, since commit 152598b clears their
                            ``*DATE`` line
SDC, both levels            differ, since commit 152598b changes their
                            headers
==========================  ============================================

So the release layouts and every hand-off view but the SPEF and SDC files
repeat on a second machine and in a second clone. The SPEF and SDC files of
two builds of one commit of the new hand-off were compared for the tile
alone (*Fifth clean sign-off run*, section *Hand-off after the run*), and
those of the top were not compared. The checkout path of the rebuild is not
recorded, and no ``signoff run --release`` of it is recorded.

The run's wall time is listed below. The release run took 4 h 3 min on its
own machine (*Fifth clean sign-off run*, section *Wall time*).

=================================  ============
Part                               Time
=================================  ============
Tile to GDS and views              50 min
Top's route                        1 h 22 min
Top's final stage                  2 h 45 min
Top sign-off and own checks        31 min
IR sum and hand-off                9 min
Whole ``make signoff``             6 h 51 min
=================================  ============

The second machine's type, core count and load are not recorded, so the
longer time was not traced to a cause.


Release 1.1
===========

Release 1.1 is commit cf82878, the commit of *Eighth clean sign-off run*. It
keeps the function and every target of release 1.0.2 on a smaller die: RTL
frozen at commit a8985ba (the area revision of run record *Area by unit*),
outline of commit 82d95e3, die 7,223,165 um2 against the target of at most
7,233,000 (10.1 % below release 1.0.2's 8,036,654 um2), tile 775,101 um2
(12.2 % below 882,528). Its verdicts are listed below.

===============================  ============================  ==============================================
Part                             Run                           Verdict
===============================  ============================  ==============================================
Tile, ``signoff run``            *Eighth clean sign-off run*   SIGNOFF PASS, 27 groups
Tile, ``signoff run --release``  same layouts, beside the       SIGNOFF PASS, 28 groups (record 17 of 17)
                                 top's build
Top, ``signoff run``             *Eighth clean sign-off run*   SIGNOFF PASS, 29 groups
Top, ``signoff run --release``   same layouts, after the run   SIGNOFF PASS, 30 groups (record 19 of 19)
Project checks                   *Eighth clean sign-off run*   All pass, and each failing case fails
Hand-off views                   ``make handoff``              16 files for ``hillas_tile`` and 13 for
                                                               ``hillas_top``, manifests in
                                                               ``runs/release_1_1_manifest.txt``
===============================  ============================  ==============================================

A fresh clone of commit 200ec88 still builds release 1.0.2.

Rebuild of release 1.1
======================

One ``make signoff`` (without ``--record``) of commit cf82878 was run from a
fresh clone with an empty build folder, at eight threads, on the machine of
*Eighth clean sign-off run*, from 03:09 to 07:25 UTC on 29 December (4 h
16 min; ``make drc-extra`` on the release GDS and a second tile sign-off ran
beside it). Its layouts and hand-off files were compared with release 1.1's
by SHA-1 of the build files and by the sha256 lines of
``runs/release_1_1_manifest.txt``:

==============================  ============================================
Files                           Against release 1.1
==============================  ============================================
Tile: final DEF, GDS, netlist,  same bytes
LEF, slow, fast and typical
Liberty views
Tile: routed SPEF               same but for its ``*DATE`` line
Top: floorplan, placement,      same bytes
tree, global and detailed
route databases; final
database, DEF, GDS, netlist
Hand-off, tile                  16 of 16 files same sha256
Hand-off, top                   13 of 13 files same sha256, the SPEF and SDC
                                files included
==============================  ============================================

So release 1.1's layouts and its whole hand-off set, the top's SPEF and SDC
files included, repeat from a second clone at one commit on this machine.

Verdicts of the rebuild:

- Tile: ``SIGNOFF FAIL hillas_tile: 27 passed; failed: record``. The
  record group compared the run's figures with ``runs/signoff.csv`` as
  committed at cf82878, which still held release 1.0.2's figures (cell area
  560,385 against 491,151 um2, 10 of 17 items), since the eighth run's
  ``--record`` wrote release 1.1's figures after that commit (they were
  committed in 2350570). With ``runs/signoff.csv`` of the later commit in
  the clone, ``signoff run signoff/hillas_tile.toml --out
  build/flow/signoff_tile -j 4`` on the same layout gave ``SIGNOFF PASS
  hillas_tile: 28 passed``, and all 15 recorded tile figures equal release
  1.1's to the recorded digits.
- Top: ``SIGNOFF PASS hillas_top: 30 passed`` (record 19 of 19), run with
  that later ``runs/signoff.csv`` in place: setup +0.0868 ns, hold
  +0.0193 ns, cell area 1,066,466 um2, 203.73 mW, as release 1.1.
- Project checks: the third step of ``make signoff`` (the top's sign-off,
  every own check and each failing case) and the fourth (IR sum and
  hand-off) ended with status 0; the run's status is 1 from the tile's
  record group alone.

To rebuild release 1.1 from its commit with a passing record group, take
``runs/signoff.csv`` from commit 2350570 or later into the clone before
``make signoff``, or run ``make signoff SIGNOFF_FLAGS=--record``, as the
eighth run did. The hand-off manifests then name the commit with one
path differing, ``runs/signoff.csv``, as release 1.1's do.


Release 1.2
===========

Release 1.2 is commit 906f79b, the commit of *Eleventh sign-off run*. Its RTL
mends findings C1 and A12 of *Hillas engine design review*: the register port
performs no request presented during a configuration reset, and the
collector's own queues are deep enough that dense event pairs run at 640
cycles an event at six lanes. The deeper queues need a strip of 131 rows, so
the die is 5,264.16 x 1,413.72 um, 7,442,049 um2 (3.0 % above release 1.1's
7,223,165 um2; target at most 8,040,000). The tile's layout is release
1.1's, byte for byte. Its verdicts are listed below.

Its top GDS breaks the kit's antenna rule on 43 nets into tile inputs (worst
``u_tile_2/thr_window[1]``, 1,627 on Metal4 against 200), by a count of the
GDS with the tiles' own metal and gates and a diffusion counted only from the
layer that joins it, made outside this project's runs. Sign-off and the
router's check do not see these nets, and the kit's antenna deck passes most
of them. Release 1.2 should not be used for tape-out; release 1.3 carries
diodes on these inputs.

===============================  ============================  ==============================================
Part                             Run                           Verdict
===============================  ============================  ==============================================
Tile, ``signoff run``            *Eleventh sign-off run*       SIGNOFF PASS, 28 groups (lock compared)
Tile, ``signoff run --release``  same layouts, beside the      SIGNOFF PASS, 29 groups (record 17 of 17)
                                 top's build
Top, ``signoff run``             *Eleventh sign-off run*       SIGNOFF PASS, 30 groups (lock compared)
Top, ``signoff run --release``   same layouts, beside the      SIGNOFF PASS, 31 groups (record 19 of 19)
                                 top's sign-off
Project checks                   *Eleventh sign-off run*       All pass, and each failing case fails
Extra DRC rules                  ``make drc-extra``            Not run on this release's top GDS
Hand-off views                   ``make handoff`` in           16 files for ``hillas_tile`` and 13 for
                                 ``make signoff``              ``hillas_top``, manifests in
                                                               ``runs/release_1_2_manifest.txt``
===============================  ============================  ==============================================

Open at the release are the open items of the README (section *Open
items*) of the commit that records the release.

Release 1.3
===========

Release 1.3 is commit 30c9145, the commit of *Thirteenth sign-off run*, one
clean ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an
empty build folder. Its RTL and die are release 1.2's. Each input of the
tile and of the top, each signal input of the eight SRAMs and each
standard-cell input that a tile output drives has an antenna diode on its
net (``flow/scripts/input_diodes.tcl``), and the tile is placed at a density
of 0.62. Its layouts are those of *Twelfth sign-off run* byte for byte, but
for the SPEF's date line. Its verdicts are listed below.

===============================  ============================  ==============================================
Part                             Run                           Verdict
===============================  ============================  ==============================================
Tile, ``signoff run``            *Thirteenth sign-off run*     SIGNOFF PASS, 28 groups (lock compared)
Tile, ``signoff run --release``  ``make release`` beside the   SIGNOFF PASS, 29 groups (record 17 of 17)
                                 run's last checks
Top, ``signoff run``             *Thirteenth sign-off run*     SIGNOFF PASS, 30 groups (lock compared)
Top, ``signoff run --release``   ``make release``, after the   SIGNOFF PASS, 31 groups (record 19 of 19)
                                 top's ``--record`` run
Project checks                   *Thirteenth sign-off run*     All pass, and each failing case fails;
                                                               ``make antenna-strict`` passes on the top GDS
                                                               (4 gates of the top's own cells at 200.1 to
                                                               203.0 on Metal3, within 220)
Extra DRC rules                  ``make drc-extra``            Not run on this release's top GDS
Hand-off views                   ``make handoff`` in           16 files for ``hillas_tile`` and 13 for
                                 ``make signoff``              ``hillas_top``, manifests in
                                                               ``runs/release_1_3_manifest.txt``
===============================  ============================  ==============================================

Open at the release are the open items of the README (section *Open
items*) of the commit that records the release.
