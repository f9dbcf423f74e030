# Penrith-HPE Hillas engine

The Hillas engine is the image-cleaning and Hillas parameter block of a Cherenkov camera trigger ASIC, built in IHP
SG13G2 for a 137.5 MHz core clock. It takes the waveforms of a 1,440-pixel hexagonal camera (36 columns by 40 rows)
on a 432-bit AXI4-Stream, finds each pixel's peak four-sample integral and time, scales it to photoelectrons, applies
a two-threshold cut with a neighbour count and a time-coincidence test, and sums the charge moments of the surviving
pixels to second order. The solve at the east end turns the sums into centre of gravity, length, width, orientation
and alpha on a 256-bit AXI4-Stream, and the surviving pixels leave on a 32-bit AXI4-Stream. Thresholds and
calibration load through a four-phase register port on a 50 MHz clock. The block has two levels: six hardened
`hillas_tile` instances (one six-column stripe each) in one row, above a strip that holds the input registers and
feeders, eight 256 x 32 SRAMs, the survivor collector, the register port and the solve (`hillas_top`).

![Routed top level on the 131-row strip (thirteenth sign-off run, commit 30c9145, release 1.3): six tiles along the north edge, the SRAM row on the south edge, the TopMetal1 and TopMetal2 grid over all](runs/hillas_top_route.png)

Release 1.3 is commit 30c9145, whose layouts carry an antenna diode on each input of the hardened blocks. It is
**signed off at both levels** by one clean `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty
build folder (run record *Thirteenth sign-off run*): SIGNOFF PASS for the tile (28 groups) and the top (30 groups),
the lock compared at each; every own check passes and each failing case fails, `make antenna-strict` (the kit's
antenna deck with a diffusion counted only from the layer whose metal joins it, on the top's GDS) included. `make
release` passes on the run's layouts (tile 29 groups, top 31).

Release 1.2 (commit 906f79b) should not be used for tape-out: its top GDS breaks the kit's antenna rule on 43
nets into tile inputs (worst `u_tile_2/thr_window[1]`, a ratio of 1,627 on Metal4 against 200), by a strict count
made outside this project's runs. Neither sign-off nor the router's check sees them, since the tile's abstract
carries no antenna figures.

The RTL mends two faults of release 1.1 (*Hillas engine design review*, findings C1 and A12): the register port
accepts no request while the synchronized configuration reset is low, so a request presented during that reset is
never performed, and the collector's own queues hold 8, 20, 24, 29, 29 and 33 entries, so that pairs of dense events
no longer hold the input. The unit benches of both mends fail on release 1.1's RTL and pass on this one
(`runs/rtl_mends_1_2.txt`). The deeper queues need a strip of 131 rows: the die is 5,264.16 x 1,413.72 um,
7,442,049 um2, 3.0 % larger than release 1.1's 7,223,165 um2 and inside the specification's 8,040,000 um2
(*Hillas engine specification*, section 9.1). Release 1.1 (commit cf82878) holds both faults.

## Targets and results

The figures are those of release 1.3, the layouts of commit 30c9145 (*Thirteenth sign-off run*), unless a row says otherwise. Each row names the run that made its figure (records in `runs/`, table in *Runs of
record*, each level's sign-off figures in `runs/signoff.csv`). Run record *Releases* gives the verdicts of every
release.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.2727 ns, 5 % OCV, 220 ps | tile +0.057 ns (`chain_in_sum[19]` to `u_chain.link_sum[19]`), top +0.114 ns (`u_feeder_1.access_stage[2]` to `u_regport_core.read_data[0]`), no failing endpoint at either level | *Thirteenth sign-off run*, sign-off of each level |
| Hold | met at fast and slow, the tile with its hold budgets | tile +0.041 ns (`chain_in_sum[32]`), top +0.039 ns, both at fast; top +0.137 ns at slow | *Thirteenth sign-off run*, sign-off of each level |
| Flat timing against the tile models | every tile-port path within 100 ps | 7,224 paths, worst -0.075 ns (`u_tile_4/surv_data[4]`, setup slow, passes) | *Thirteenth sign-off run*, `make flat-timing` |
| Hold on tile crossings (R6) | met at fast and slow | flat, worst on any tile port +0.081 ns fast (`u_tile_2/surv_data[29]`) | *Thirteenth sign-off run*, `make flat-timing` |
| Clock, tile pin to flop | at most 2.0 ns, skew 0.5 ns | 1.217 to 1.587 ns from the pin, skew 0.370 ns at slow (tile alone) | *Thirteenth sign-off run*, `make clock-latency` |
| Clock, root to flop | at most 4.6 ns, skew 0.8 ns | 3.068 to 3.593 ns, skew 0.525 ns at slow; 1.330 to 1.585 ns, skew 0.255 ns at fast (passes) | *Thirteenth sign-off run*, `make clock-latency` |
| Port clock skew | sign-off's limit 0.3 ns (tile), 0.5 ns (top) | tile 0.189 ns, top 0.164 ns | *Thirteenth sign-off run*, sign-off |
| Throughput | event_cycles x LANES / 6 <= 640 | 640 (six lanes) on the workload, and 640 on every pair of the unit test `pairs` and of the search; release 1.1's RTL takes up to 655 cycles for an event behind a dense one (finding A12) | *Thirteenth sign-off run*, bench workload; `runs/rtl_mends_1_2.txt` |
| Bench | every run passes | tile and top bench pass on RTL; gatesim tile 12 of 12, top 10 of 10 | *Thirteenth sign-off run*, sign-off bench and gatesim |
| Coverage | 90 % lines and branches | 100 % lines and branches (tile); 99.7 % lines and branches (top) | *Thirteenth sign-off run*, sign-off coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | tile 28 of 30 and 20 of 20; top 26 of 30 and 16 of 20, the survivors traced as equivalent at the locked bench (*Hillas engine design review*, section 2; top all 17 is killed by the register port's unit bench) | *Thirteenth sign-off run*, sign-off mutants |
| Utilization | 58 % tile, 52 % top's own area, at placement | tile 58.5 % placed, 64.7 % after the tree, 65.0 % routed; top 52.2 % placed, 57.0 % after the tree, 57.5 % routed (the diodes included) | *Thirteenth sign-off run*, `make check-floorplan`, `make floorplan-report` |
| Outline | tile at most 890,000 um2, top at most 8,040,000 um2 | tile 775,101 um2 (843.84 x 918.54 um); top 7,442,049 um2 (5,264.16 x 1,413.72 um, strip of 131 rows), 3.0 % above release 1.1's 7,223,165 um2 | *Thirteenth sign-off run*, sign-off goals |
| Tile array | channels at most 25 um; each east pin on the layer and track of its west partner | channels 20.16 um on an 864 um pitch; every pin pair on one Metal3 track | *Thirteenth sign-off run*, `make check-floorplan` |
| Static IR drop | 3 % per rail, summed over the levels | tile 0.050 % VDD, 0.059 % VSS; top 0.264 % VDD, 0.280 % VSS; sum 0.313 % VDD, 0.340 % VSS (passes) | *Thirteenth sign-off run*, sign-off ir, `make ir-sum` |
| Chain latency | at most 8 cycles | 7 cycles | *Thirteenth sign-off run*, `make chain-latency` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | passes at both levels | *Thirteenth sign-off run*, `make tm2-spacing` |
| Scan | every chain shifts | 16 chains on the routed top, 2 on the tile | *Thirteenth sign-off run*, `make scan-flush` |
| DRC, LVS | clean | tile drc and lvs pass; top lvs passes, drc passes on the kit's main rules | *Thirteenth sign-off run*, sign-off drc, lvs |
| Antennas, strict count | the kit's ratio of 200 on every gate, with the tiles' and SRAMs' own metal and gates, a diffusion counted only from the layer that joins it | top GDS: 4 gates at 200.1 to 203.0 on Metal3 (within the 220 that may stand with this count), none over; sign-off's antenna group passes at both levels; release 1.2's top GDS had 43 nets over, up to 1,627 | *Thirteenth sign-off run*, `make antenna-strict` |
| DRC, kit's extra rules, top | clean | not run on this top GDS nor on release 1.2's; on release 1.1's top GDS the drc group passed with the extra rules (9,091 s; density not checked by the group) | *Eighth clean sign-off run*, section *Extra DRC rules*, `runs/drc_extra_release_1_1.txt` |
| Power | | tile 22.9 mW on the workload; top 205.0 mW on the workload (typical corner) | *Thirteenth sign-off run*, sign-off power |
| Cells | tile 15,000, top 16,000 planned | tile 21,857 synthesized, 24,200 at placement (220 of them input diodes); top 54,139 synthesized, 56,344 at placement (the top's own cells, 2,024 of them input diodes) | *Thirteenth sign-off run*, flow figures |

## Open items

Release 1.3 meets the specification's sign-off targets at both levels, and the pending list is
empty. Each item below is a check not made or a weakness found.

- `make drc-extra` (the kit's extra DRC rules, which the top's sign-off configuration sets aside) was run on
  none of the GDS of releases 1.2 and 1.3; on release 1.1's top GDS the drc group passed with them.
- Strict antenna count: four gates of the top's own cells stand at 200.1 to 203.0 against the ratio of 200 on
  Metal3, within the 220 that the sign-off command's notes allow for this count. A diode counts for its target when
  it stands within 40 um on the same net; 41 of the tile's 443 targets and 64 of the top's 2,740 have their diode
  further away, where the rows were full (*Thirteenth sign-off run*).
- Thin margins: tile setup +0.057 ns and hold +0.041 ns, top setup +0.114 ns and hold +0.039 ns at the fast
  corner; the worst SRAM pin holds by +0.040 ns at fast (`u_outbuf.u_sram_out_1.u_macro` `A_DIN[5]`, `make
  sram-pins`, `runs/sram_pins_thirteenth_run.txt`), and the worst SRAM output load is 60.6 fF against its 64 fF limit
  at slow (`u_sram_cal_1.u_macro` `A_DOUT[4]`, sign-off electrical), both in *Thirteenth sign-off run*.
- The tile's path ECO is kept only when it does not lower the worst setup slack, since its legalization in the
  tile's dense south rows once turned +0.002 ns into -0.760 ns; the top's path ECO has no such guard.
- The die is 3.0 % larger than release 1.1's (7,442,049 against 7,223,165 um2) for the deeper own queues; cheaper
  storage for them was not tried.
- The collector's own-queue depths rest on a simulated search of 248 dense event pairs (*Hillas engine
  specification*, section 3.3; `tb/unit/run_pairs_search.sh`), not on a proof over all images. They are the most
  entries each queue held there plus one, and the tile's survivor queue adds less than 4 entries of margin.
- The strip's modules are not placed in data-flow order, and its west quarter and SRAM gaps are sparsely used
  (*Module regions for the top's strip*; figures in *Area by unit*, section *Strip density*).
- F6: each detailed route call at the top spends 3 to 4 min on pin access and track assignment over the whole die,
  whatever it changes; one clean `make signoff` took 2 h 37 min on this machine (*Thirteenth sign-off run*).
- `make shared-files` (CI) runs only the check pairs that need no layout, the four-state and chain latency
  checks; the pairs that read the layouts were read for files written by both modes, not run. It does not find a
  file that one mode only reads while the other writes it.
- Cell counts are above the plan: tile 24,200 placed against 15,000, top 56,344 against 16,000 (row *Cells* above).
- The flat-timing check times the flat design from the port reference registers that the tile views' reading chose,
  since flat timing's own mean takes in the tile registers and moved the scan ports' budgets by 0.073 ns
  (*Hillas engine specification*, section 12.6).

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs make and Python 3 from Debian when they are absent, and fails when
`signoff`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 or make is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of the project, which `.ci/run` calls, with the landing checks: lock, design, bench, coverage and mutants of both levels, the four-state and chain latency checks, the check that a check and its failing case write no file in common (`make shared-files`, on the four-state and chain latency pairs, and its failing case), the failing cases of the IR, TopMetal2 and strict antenna checks, of the scripts that keep checkout paths and dates out of the hand-off views (`make repro-bad`) and of the area report (`make area-report-bad`), the tile's flow through placement with the floorplan and scan check, and the early sign-off of both levels |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid and placement of one level |
| `make tile`, `make top` | one level to GDS, with the tile's abstract and Liberty views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the project's own checks and the hand-off views; `make signoff SIGNOFF_FLAGS=--record` also writes each level's figures to `runs/signoff.csv` |
| `make own-checks` | the project's own checks on the built layouts, each with a `-bad` target that shows it failing on a bad input: `check-floorplan` (utilization, outline, pin sides and tracks, macros, keep-outs, scan chains), `fourstate` (no control output unknown after reset), `chain-latency` (moment sums at most 8 cycles from tile 0 to the top's register), `scan-flush` (every chain of both routed netlists), `flat-timing` (the tile models against flat extracted timing on every tile-port path, and hold on every tile crossing), `clock-latency` (latency and skew of both levels), `ir-sum` (the two levels' static IR drop added per rail), `tm2-spacing` (the kit's TM2.bR rule, which sign-off does not measure), `antenna-strict` (the kit's antenna deck in a copy made at build time that counts a diffusion only from the layer whose metal joins it, on the top's GDS with the tiles' and SRAMs' own metal and gates, which neither sign-off nor the router's check sees; over half an hour) and `power-sources` (the top's supply feed points in its sign-off configuration against the routed grid; `make power-sources-update` writes them after a floorplan change) |
| `make handoff` | GDS, LEF, Liberty, netlists (also with supply pins), SPEF and plain SDC of both levels in `build/flow/handoff`, with a manifest, a read-back check in a fresh timing session and a check that no file names the checkout |
| `make release` | the sign-off command's release bars at both levels |
| `make drc-extra` | the top's drc group with the kit's extra rules, which the top's sign-off configuration sets aside (2.5 h at signoff's default job count, 4.9 h at two jobs on release 1.1's die); `make drc-extra-bad` shows its judgement failing |
| `make sram-pins` | worst hold and setup margin at every timed pin of the top's eight SRAMs, one corner a session (a report; `make sram-pins-bad` shows it stopping when it finds no SRAM) |
| `make floorplan-report` | each level's utilization at placement, after the clock tree and after routing |
| `make area-report` | each level synthesized again with its hierarchy kept, and the cells, area and flops of every unit in `runs/area_by_unit_tile.txt` and `runs/area_by_unit_top.txt` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `tb/unit/run_*.sh` | the unit benches, run by hand: `run_regport.sh` (register port under random resets), `run_top_smoke.sh` (tests `shower`, `stall` and `pairs` through the whole top), `run_collector.sh` and others; `run_pairs_search.sh` gives the most entries each collector own queue holds over the search of dense pairs (with `DEPTHS` shorter than the built ones it fails) |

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
| `doc/` | the specification, the interface (ports, registers, record formats and the outcome wherever requests meet), the design review table and the integration notes, in reStructuredText |
| `runs/` | run records, with the table of runs in `runs/runs.rst` and the releases in `runs/releases.rst` |
