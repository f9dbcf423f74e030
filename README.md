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

![Routed top level on the 120-row strip (second clean sign-off run, commit 841e76f): six tiles along the north edge, the SRAM row on the south edge, the TopMetal1 and TopMetal2 grid over all](runs/hillas_top_route.png)

The block is **not signed off** on the committed scripts. The last clean `make signoff` (run record *Second clean
sign-off run*, commit 841e76f, from a fresh clone with an empty build folder) signed off the tile (SIGNOFF PASS, 27
groups, setup +0.112 ns, hold +0.052 ns) and built the top on it, whose sign-off failed the slack group: the reads of
one survivor SRAM missed setup by up to 0.180 ns. The cause was found in the final stage. Its clock fanout split
counted two antenna diodes that the route stage had put on the survivor SRAMs' clock net, and added a 0.32 ns buffer
ahead of both SRAM clocks. The split now leaves diodes out, as the kit's limit and sign-off do (commit b18f394).
The final stage run again with the fix on that run's routed database (outside `make`, at eight threads) added no split buffer and ended at -0.043 ns setup and +0.033 ns hold in the flow, against -0.356 ns and +0.016 ns in the run; its routed ECO had not ended when this was written. No top has yet been signed off on the 120-row strip, and the committed scripts have not yet had a clean
run of their own. The last whole `signoff run`s that ended in SIGNOFF PASS at both levels were on the superseded
layouts of *Routed ECO at both levels* (commit c8dd118, 133-row strip).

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
sign-off figures of each level are in `runs/signoff.csv`. *Second clean sign-off run* is the clean `make signoff` of
commit 841e76f. *Routed ECO* is the superseded layout of commit c8dd118, with the 133-row strip.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile, slow corner | 7.2727 ns, 5 % OCV, 220 ps | setup +0.112 ns, no failing endpoint | tile sign-off, *Second clean sign-off run* |
| Hold, tile, with the hold budgets | met at fast and slow | +0.052 ns | same run |
| Core clock, top, slow corner | 7.2727 ns | **-0.180 ns (fails)**, `u_outbuf.u_sram_out_1` read to `capture_data[28]`, behind the split buffer on both survivor SRAM clocks; with the fix, the final stage on that run's routed database ends at -0.043 ns in the flow (3 endpoints, before the routed ECO, not signed off) | top sign-off, *Second clean sign-off run* |
| Hold, top, fast corner | met | +0.021 ns (`u_results.u_solve.alpha[3]` to `u_results.record[115]`) | top sign-off, *Second clean sign-off run* |
| Flat timing against the tile models | every tile-port path within 100 ps | 7,224 paths, worst -0.055 ns (passes) | `make flat-timing`, *Second clean sign-off run* |
| Hold on tile crossings (R6) | met at fast and slow | flat, worst on a halo or chain input +0.362 ns fast, +1.033 ns slow; on any tile input +0.199 ns fast (`u_tile_2/surv_credit`) | `make flat-timing`, *Second clean sign-off run* |
| Clock, tile pin to flop | at most 2.0 ns, skew 0.5 ns | 1.027 to 1.442 ns from the pin, skew 0.413 ns at slow | tile, *Second clean sign-off run* |
| Clock, root to flop | at most 4.6 ns, skew 0.8 ns | 3.505 to 4.270 ns, skew 0.765 ns at slow, 0.359 ns at fast (passes) | `make clock-latency`, *Second clean sign-off run* |
| Port clock skew | sign-off's limit 0.3 ns | tile 0.235 ns | tile sign-off |
| Throughput | event_cycles x LANES / 6 <= 640 | 640 (six lanes) | bench workload |
| Bench | every run passes | tile and top bench pass on RTL; gatesim passes at both levels (tile 12 of 12, top 10 of 10) | sign-off bench, gatesim, *Second clean sign-off run* |
| Coverage | 90 % lines and branches | 100 % lines and branches (tile); 99.7 % lines and branches (top) | sign-off coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | tile 28 of 30 and 20 of 20; top 26 of 30 and 15 of 20, the survivors equivalent (review, section 2) | sign-off mutants, *Second clean sign-off run* |
| Utilization | 58 % tile, 52 % top's own area, at placement | tile 58.7 % placed; top 51.9 % placed, 58.0 % after the tree, 58.8 % routed; tile 64.5 % after the tree, 64.7 % routed | `make check-floorplan`, `make floorplan-report`, *Second clean sign-off run* |
| Outline | tile at most 890,000 um2, top at most 8,040,000 um2 | tile 882,528 um2; top 8,036,581 um2 (5,609.76 x 1,432.62 um) | floorplan, sign-off goals (tile) |
| Channels between tiles | at most 25 um | 20.16 um | `make check-floorplan` |
| East and west pins | same layer and track | 60 pairs on one Metal3 track | `make check-floorplan` |
| Static IR drop | 3 % per rail, summed over the levels | tile 0.055 %; top 0.28 % VDD, 0.30 % VSS at every supply pin end | sign-off ir, *Second clean sign-off run* |
| Chain latency | at most 8 cycles | 7 cycles | `make chain-latency` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | passes at both levels | `make tm2-spacing`, *Second clean sign-off run* |
| Scan | every chain shifts | 16 chains on the routed top, 2 on the tile | `make scan-flush`, *Second clean sign-off run* |
| DRC, LVS | clean | tile clean; top lvs clean (GDS merged through the prefixed tile copy), top drc: eight of its nine parts ended with no error, the longest (single-threaded) part had not ended when this was written; the whole drc found no error on the first clean run's 120-row top | sign-off drc, lvs |
| Power | | tile 24.4 mW on the workload; top not yet reported by the running sign-off | sign-off power |
| Cells | tile 15,000, top 16,000 planned | tile 30,483 placed; top 52,414 at placement | sign-off placement, floorplan |

## Open items

The project is not signed off: no clean `make signoff` has ended in SIGNOFF PASS at both levels. The pending list is
empty for the next clean run of the committed scripts, since a row under which nothing fails fails its group: the top's
setup miss of the second clean run (-0.180 ns, cause fixed after that run) returns to it with its figure if that run
shows it again.

| Item | Figure | Run |
|---|---|---|
| A clean `make signoff` at both levels on the committed scripts | tile passes; the top of commit 841e76f fails setup by 0.180 ns, whose cause is fixed after the run; with the fix the final stage ends at -0.043 ns in the flow, before the routed ECO | *Second clean sign-off run* |
| Run time of a clean run | about 6 hours (4 h 2 min to the top's GDS, then about 2 hours of top sign-off, most of it in one single-threaded drc part) | *Second clean sign-off run* |
| Placement of the strip's modules in data-flow order | three region variants tried; the one that placed lost 2.5 ns of setup and gave 4,893 overflows, so the strip stays unguided and its west end and SRAM gaps sparsely used | *Module regions for the top's strip* |
| Top latency | the strip's tree came out 0.44 ns longer than in the first clean run, cause not found (latest flop 4.270 ns against 4.6) | *Second clean sign-off run* |
| Release 1.0 (`make release`) | not run, since nothing is signed off | - |
| Cell counts | about twice the tile's plan and 3.3 times the top's | synthesis |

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
| `make ci` | the landing checks: lock, design, bench, coverage and mutants of both levels, the four-state and chain latency checks, the failing cases of the IR and TopMetal2 checks, the tile's flow through placement with the floorplan and scan check, and the early sign-off of both levels |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid and placement of one level |
| `make tile`, `make top` | one level to GDS, with the tile's abstract and Liberty views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the project's own checks and the hand-off views |
| `make own-checks` | the project's own checks on the built layouts, each with its failing case |
| `make handoff` | GDS, LEF, Liberty, netlists (also with supply pins), SPEF and plain SDC of both levels in `build/flow/handoff`, with a manifest and a read-back check in a fresh timing session |
| `make release` | the sign-off command's release bars at both levels |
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
