# Penrith-HPE Hillas engine

The Hillas engine is the image-cleaning and Hillas parameter block of a Cherenkov camera trigger ASIC, built in IHP
SG13G2 for a 137.5 MHz core clock. It takes the waveforms of a 1,440-pixel hexagonal camera (36 columns by 40 rows)
on a 432-bit AXI4-Stream, finds each pixel's peak four-sample integral and time, scales it to photoelectrons, applies
a two-threshold cut with a neighbour count and a time-coincidence test, and sums the charge moments of the surviving
pixels to second order. The solve at the east end turns the sums into centre of gravity, length, width, orientation
and alpha on a 256-bit AXI4-Stream, and the surviving pixels leave on a 32-bit AXI4-Stream. Thresholds and
calibration load through a four-phase register port on a 50 MHz clock.

The block has two levels: six hardened `hillas_tile` instances (one six-column stripe each) in one row, above a
strip that holds the input registers and feeders, eight 256 x 32 SRAMs, the survivor collector, the register port
and the solve (`hillas_top`).

![Routed top level on the 120-row strip (third clean sign-off run, commit 33352f0): six tiles along the north edge, the SRAM row on the south edge, the TopMetal1 and TopMetal2 grid over all](runs/hillas_top_route.png)

The block is **signed off at both levels** on commit 200ec88 (release 1.0.2). One clean `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder (run record *Fifth clean sign-off run*,
4 h 3 min at eight threads) built both levels to GDS, ended in `SIGNOFF PASS hillas_tile` (27 groups) and `SIGNOFF PASS
hillas_top` (29 groups: setup +0.077 ns, hold +0.010 ns), passed every project check and wrote the hand-off views,
and `make signoff` ended with status 0. `signoff run --release` passed at both levels on its layouts (see *Release
1.0.2*). Its layouts are those of *Third clean sign-off run* (commit 33352f0, release 1.0) and *Fourth clean sign-off
run* (release 1.0.1): the tile's final DEF, netlist and views have the same checksums, the tile's GDS is the fourth
run's with its dates set to zero, and the top's final DEF differs only in 30 net names, which now hold the source
file's path relative to the checkout instead of the checkout's absolute path. No hand-off file names the checkout,
and the GDS no longer changes with the date of streaming. The run's SPEF files and SDC headers still changed from
build to build; commit 152598b, after the release, changes the hand-off alone so that they do not (see *Open
items*). The top's sign-off configuration sets the
kit's extra DRC rules aside, as the top's release does; `make drc-extra` ran them on the release 1.0 top GDS, and
the drc group passed with them (7,831 s, `runs/drc_extra_release_1_0.txt`).

**RTL freeze.** The RTL is frozen at commit 404a388 ("Solve controls decoded a step ahead"), the last commit that
changed `rtl/`. Every layout and sign-off figure below comes from that RTL. A later RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage from the freeze on.

The cell counts are well above the plan's estimates: about 30,000 placed cells a tile against 15,000, and
52,345 at placement (about 58,000 after the clock tree and repair) in the top's own logic against 16,000, which is
also above the 32,000 ceiling. `LANES` is 6: at three lanes
the tile synthesized to 24,893 cells against 25,948 at six (4 % fewer), so neither setting comes near the estimate,
and six keeps the planned 640-cycle event.

## Targets and results

Each figure names the run that made it. The run records are in `runs/` (table in *Runs of record*), and the
sign-off figures of each level are in `runs/signoff.csv`. *Third clean sign-off run* is the clean `make signoff` of
commit 33352f0, from a fresh clone with an empty build folder; every figure below is from it unless another run is
named. *Fourth clean sign-off run* (commit 125db9c) and *Fifth clean sign-off run* (commit 200ec88, release
1.0.2) built the same layouts and gave the same figure for every row that they measured: all of them, the pictures
and the integration tables excepted, which were made from the third run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile, slow corner | 7.2727 ns, 5 % OCV, 220 ps | setup +0.112 ns (`chain_in_sum[43]` to `u_chain.link_sum[43]`), no failing endpoint | tile sign-off |
| Hold, tile, with the hold budgets | met at fast and slow | +0.052 ns at fast | tile sign-off |
| Core clock, top, slow corner | 7.2727 ns | setup +0.077 ns (`u_results.u_solve.work1[71]`), no failing endpoint | top sign-off |
| Hold, top, fast corner | met | +0.010 ns (`u_outbuf.u_sram_out_1.u_macro/A_DIN[13]`) | top sign-off |
| Flat timing against the tile models | every tile-port path within 100 ps | 7,224 paths, worst -0.055 ns (`u_tile_2/surv_data[29]`, passes) | `make flat-timing` |
| Hold on tile crossings (R6) | met at fast and slow | flat, worst on a halo or chain input +0.362 ns fast, +1.032 ns slow; on any tile input +0.191 ns fast (`u_tile_1/feed_valid`), +0.590 ns slow | `make flat-timing` |
| Clock, tile pin to flop | at most 2.0 ns, skew 0.5 ns | 1.027 to 1.442 ns from the pin, skew 0.413 ns at slow | tile flow, tile sign-off |
| Clock, root to flop | at most 4.6 ns, skew 0.8 ns | 3.514 to 4.178 ns, skew 0.663 ns at slow; skew 0.324 ns at fast (passes) | `make clock-latency` |
| Port clock skew | sign-off's limit 0.3 ns | tile 0.235 ns | tile sign-off |
| Throughput | event_cycles x LANES / 6 <= 640 | 640 (six lanes) | bench workload |
| Bench | every run passes | tile and top bench pass on RTL; gatesim tile 12 of 12, top 10 of 10 | sign-off bench, gatesim |
| Coverage | 90 % lines and branches | 100 % lines and branches (tile); 99.7 % lines and branches (top) | sign-off coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | tile 28 of 30 and 20 of 20; top 26 of 30 and 15 of 20, the survivors equivalent (review, section 2) | sign-off mutants |
| Utilization | 58 % tile, 52 % top's own area, at placement | tile 58.7 % placed, 64.5 % after the tree, 64.7 % routed; top 51.9 % placed, 58.0 % after the tree, 58.8 % routed | `make check-floorplan`, `make floorplan-report` |
| Outline | tile at most 890,000 um2, top at most 8,040,000 um2 | tile 882,528 um2; top 8,036,581 um2 (5,609.76 x 1,432.62 um) | sign-off goals |
| Channels between tiles | at most 25 um | 20.16 um | `make check-floorplan` |
| East and west pins | same layer and track | 60 pairs on one Metal3 track | `make check-floorplan` |
| Static IR drop | 3 % per rail, summed over the levels | tile 0.055 %; top 0.283 % VDD, 0.297 % VSS at every supply pin end; sum 0.338 % VDD, 0.352 % VSS (`make ir-sum`, passes) | sign-off ir, `make ir-sum` |
| Chain latency | at most 8 cycles | 7 cycles | `make chain-latency` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | passes at both levels | `make tm2-spacing` |
| Scan | every chain shifts | 16 chains on the routed top, 2 on the tile | `make scan-flush` |
| DRC, LVS | clean | tile drc and lvs pass; top lvs passes, drc passes on the kit's main rules in sign-off and with the extra rules in `make drc-extra` (7,831 s) | sign-off drc, lvs |
| Power | | tile 24.4 mW on the workload; top 215.4 mW on the workload (typical corner) | sign-off power |
| Cells | tile 15,000, top 16,000 planned | tile 30,483 placed; top 52,414 at placement | sign-off placement, floorplan |

## Open items

The sign-off targets of the specification are met at both levels, and the pending list is empty. What stays open
is listed below: none of it is a failed sign-off check, but each is a check not made on the release layouts or a
weakness found while building them.

| Item | Figure | Run |
|---|---|---|
| Thin margins | top hold +0.010 ns at an SRAM data pin, top setup +0.077 ns, tile hold +0.052 ns | *Third clean sign-off run* |
| Placement of the strip's modules in data-flow order | three region variants tried; the one that placed lost 2.5 ns of setup and gave 4,893 overflows, so the strip stays unguided and its west end and SRAM gaps sparsely used | *Module regions for the top's strip* |
| Top latency | the strip's tree came out 0.44 ns longer in the second and third clean runs than in the first, cause not found (latest flop 4.178 ns against 4.6) | *Second clean sign-off run* |
| Cell counts | about twice the tile's plan and 3.3 times the top's | synthesis |
| Hand-off checksums across builds | the run's SPEF files carried the date of extraction and its SDC headers the sha256 of the routed database, whose bytes differ between builds of one layout; commit 152598b (after the release) clears the SPEF date and names the DEF's checksum, and with it the tile's 16 hand-off files of two builds are identical; the top's set was not compared across builds, and `make signoff` was not run on that commit | *Fifth clean sign-off run*, section *Hand-off after the run* |
| Placement against source attributes | the new flow's tile placement differs from the release 1.0.1 flow's in the orientation of two flops although the netlists differ only in the text of source attributes (cause in the placer not looked for); the difference is gone in the final DEF, and each flow placed the tile alike in checkouts of different paths; no stage after placement and no whole hand-off set was compared across checkouts | *Fifth clean sign-off run* |

Closed since release 1.0.1: the 30 net names of the top that held the checkout's absolute path (they now hold
`rtl/hillas_collector_stage.v`) and the GDS checksums that changed with the date of streaming (the dates are now
zero), with `make handoff` failing when a hand-off file names the checkout; and the run time of a clean run, 4 h 3
min in *Fifth clean sign-off run* with nothing but its release runs and two short placements beside it (the fourth
run's 5 h 6 min had `make drc-extra` running beside the top's build).

## Release 1.0

Release 1.0 is commit **33352f0**, the commit of *Third clean sign-off run*. Later commits change only documents,
run records, the checks' failing cases, the order of `make signoff`'s last steps (the hand-off views now wait for the top's sign-off report),
the scan flush's time-out, the tile's views written side by side, the incremental global routes' report option, the
checkout path taken out of the synthesized netlists and the dates taken out of the GDS, so a fresh clone of the
release commit or of a later one builds the same layouts (*Fourth clean sign-off run* built them from release
1.0.1 and *Fifth clean sign-off run* from release 1.0.2, below, the latter with 30 net names changed).

| Part | Verdict | Run |
|---|---|---|
| `hillas_tile`, `signoff run` in `make signoff` | SIGNOFF PASS, 27 groups | *Third clean sign-off run* |
| `hillas_tile`, `signoff run --release` | SIGNOFF PASS, 28 groups (the record compared) | same layouts, beside the top's build |
| `hillas_top`, `signoff run` in `make signoff` | SIGNOFF PASS, 29 groups | *Third clean sign-off run* |
| `hillas_top`, `signoff run --release` | a first run beside the `--record` run failed only the record group, which it compared with the top's last recorded figures (133-row die) before this run had written its own (die area 8.0367e+06 against 8.3123e+06 recorded); run again once the record was written: SIGNOFF PASS, 30 groups (record 19 of 19) | same layouts |
| Project checks | all pass; `scan-flush` of the top timed out in the run (900 s) and passed when run again on the same layouts (614 s) | *Third clean sign-off run* |
| Hand-off views | 16 files for `hillas_tile`, 13 for `hillas_top`, each with its sha256 in the manifest (`runs/release_1_0_manifest.txt`); the fresh timing session on the hand-off set equals sign-off at every level, mode and corner | `make handoff` |

Open at the release: the items of *Open items* above.


## Release 1.0.1

Release 1.0.1 is commit **125db9c**, the commit of *Fourth clean sign-off run*. Against release 1.0 it changes no
layout: `make signoff` writes the hand-off views after the top's sign-off, the scan flush's time-out is 1,800 s,
the tile's views are written side by side, and the global router's incremental runs take no congestion report
(which they had written under an unreadable name into the working folder). Its `make signoff` from a fresh clone
ended with status 0.

| Part | Verdict | Run |
|---|---|---|
| `hillas_tile`, `signoff run` in `make signoff` | SIGNOFF PASS, 27 groups | *Fourth clean sign-off run* |
| `hillas_tile`, `signoff run --release` | SIGNOFF PASS, 28 groups (record 17 of 17) | same layouts, beside the top's build |
| `hillas_top`, `signoff run` in `make signoff` | SIGNOFF PASS, 29 groups | *Fourth clean sign-off run* |
| `hillas_top`, `signoff run --release` | SIGNOFF PASS, 30 groups (record 19 of 19), 11:52 to 12:25 UTC | same layouts, beside the top's sign-off |
| Project checks | all pass, each failing case fails (scan flush of the top 577 s) | *Fourth clean sign-off run* |
| Extra DRC rules | drc group PASS with them on the release 1.0 top GDS (7,831 s); not run on this run's GDS, whose layout is the same | `make drc-extra` |
| Hand-off views | 16 files for `hillas_tile`, 13 for `hillas_top`, each with its sha256; both manifests name the commit as a clean tree (`runs/release_1_0_1_manifest.txt`); the fresh timing session on the hand-off set equals sign-off at every level, mode and corner | `make handoff` in `make signoff` |

Open at the release: the items of *Open items* above, the checkout paths in net names among them.

## Release 1.0.2

Release 1.0.2 is commit **200ec88**, the commit of *Fifth clean sign-off run*. Against release 1.0.1 it changes no
cell or wire: the synthesized netlists of both levels hold no checkout path (30 net names of the top now read
`rtl/hillas_collector_stage.v` where they held the checkout's absolute path), the GDS streams carry zero dates, and
`make handoff` fails when a hand-off file names the checkout. Its `make signoff` from a fresh clone ended with
status 0.

| Part | Verdict | Run |
|---|---|---|
| `hillas_tile`, `signoff run` in `make signoff` | SIGNOFF PASS, 27 groups | *Fifth clean sign-off run* |
| `hillas_tile`, `signoff run --release` | SIGNOFF PASS, 28 groups (record 17 of 17), 14:12 to 14:29 UTC | same layouts, beside the top's build |
| `hillas_top`, `signoff run` in `make signoff` | SIGNOFF PASS, 29 groups (setup +0.077 ns, hold +0.010 ns) | *Fifth clean sign-off run* |
| `hillas_top`, `signoff run --release` | SIGNOFF PASS, 30 groups (record 19 of 19), 16:38 to 17:05 UTC | same layouts, beside the top's sign-off |
| Project checks | all pass, each failing case fails (scan flush of the top 434 s; no hand-off file names the checkout) | *Fifth clean sign-off run* |
| Extra DRC rules | drc group PASS with them on the release 1.0 top GDS (7,831 s); not run on this run's GDS, whose DEF is the same but for 30 net names | `make drc-extra` |
| Hand-off views | 16 files for `hillas_tile`, 13 for `hillas_top`, each with its sha256; both manifests name the commit as a clean tree (`runs/release_1_0_2_manifest.txt`); the fresh timing session on the hand-off set equals sign-off at every level, mode and corner | `make handoff` in `make signoff` |

Commit 152598b, after the release, changes only `make handoff`: the SPEF copies have their `*DATE` line cleared and
the SDC headers name the checksums of the routed DEF and of the SPEF copy. Its `make handoff` on this run's layouts
passed with the sign-off figures in the fresh timing session; its manifests are not those of
`runs/release_1_0_2_manifest.txt`, which the release run wrote.

Open at the release: the items of *Open items* above.

## Documents

The specification, the interface (ports, registers, record formats and the outcome wherever requests meet), the
design review table and the integration notes are in `doc/` as reStructuredText. The run records are in `runs/`.

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `.ci/run` checks that they are present and installs the Debian packages it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, coverage and mutants of both levels, the four-state and chain latency checks, the failing cases of the IR and TopMetal2 checks and of the scripts that keep checkout paths and dates out of the hand-off views (`make repro-bad`), the tile's flow through placement with the floorplan and scan check, and the early sign-off of both levels |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid and placement of one level |
| `make tile`, `make top` | one level to GDS, with the tile's abstract and Liberty views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the project's own checks and the hand-off views |
| `make own-checks` | the project's own checks on the built layouts, each with its failing case |
| `make handoff` | GDS, LEF, Liberty, netlists (also with supply pins), SPEF and plain SDC of both levels in `build/flow/handoff`, with a manifest, a read-back check in a fresh timing session and a check that no file names the checkout |
| `make release` | the sign-off command's release bars at both levels |
| `make drc-extra` | the top's drc group with the kit's extra rules, which the top's sign-off configuration sets aside (about two hours); `make drc-extra-bad` shows its judgement failing |
| `make floorplan-report` | each level's utilization at placement, after the clock tree and after routing |
| `make cases` | regenerates `tests/cases/` from the reference model |

The test command of the project is `make ci`, which `.ci/run` calls. `make signoff SIGNOFF_FLAGS=--record` also
writes each level's figures to `runs/signoff.csv`.

The project's own checks are `check-floorplan` (utilization, outline, pin sides and tracks, macros, keep-outs, scan
chains), `fourstate` (no control output unknown after reset), `chain-latency` (moment sums at most 8 cycles from
tile 0 to the top's register), `scan-flush` (every chain of both routed netlists), `flat-timing` (the tile models
against flat extracted timing on every tile-port path, and hold on every tile crossing), `clock-latency` (latency
and skew of both levels), `ir-sum` (the two levels' static IR drop added per rail), `tm2-spacing` (the kit's
TM2.bR rule, which sign-off does not measure) and `power-sources` (the top's supply feed points in its sign-off
configuration against the routed grid; `make power-sources-update` writes them after a floorplan change). Each has a `-bad` target that shows it failing on a bad input.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level bench; `tb/unit/` holds unit benches of single modules |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected results, and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/`, `runs/` | documents and run records |
