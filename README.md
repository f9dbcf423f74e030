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

![Routed top level: six tiles along the north edge, the SRAM row on the south edge](runs/hillas_top_route.png)

The design is **not signed off**. Both levels are routed to GDS at full size on the designed floorplan, with
scan chains, clock gates, the designed clock trunk and the project's own clock balance. The tile's whole `signoff run`
ends with every group passed but two open items: setup at -0.056 ns on one chain input path and its mutant draw at
83.3 %. The top's `signoff run` without drc and mutants (run on their own) passes 24 groups, among them lvs, routing, gatesim, clocks, ir and crossings, and fails on setup at -0.136 ns on four SRAM read endpoints, two antenna nets, one capacitance and one SRAM clock slew pin, and on the tile's report of record. The top's drc on this layout did not end within the session; on the previous top layout it found only 178 M5.b errors, which the routing obstructions over the grid's via pads now address. The project's own checks pass for flat timing against the tile models (7,224 tile-port
paths within 100 ps), chain latency, scan flush of all 16 chains, TopMetal2 spacing and the four-state check; they
miss on the top's clock skew over the whole block (0.834 ns at the slow corner against 0.8) and the top's placed
utilization (47.1 % against 52 % within 4 points).

**RTL freeze.** The RTL is frozen at commit 404a388 ("Solve controls decoded a step ahead"), the last commit that
changed `rtl/`. Every layout and sign-off figure below comes from that RTL. A later RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage from the freeze on.

The cell counts are well above the plan's estimates: about 30,000 placed cells a tile against 15,000, and about
58,000 in the top's own logic against 16,000, which is also above the 32,000 ceiling. `LANES` is 6: at three lanes
the tile synthesized to 24,893 cells against 25,948 at six (4 % fewer), so neither setting comes near the estimate,
and six keeps the planned 640-cycle event.

## Targets and results

Each figure names the run that made it. The run records are in `runs/` (table in *Runs of record*), and the
sign-off figures of each level are in `runs/signoff.csv`. Tile figures come from the tile of *Tile closure on
sign-off parasitics and balanced clocks*, top figures from *Top on the closed tile*.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile, slow corner | 7.2727 ns, 5 % OCV, 220 ps | setup -0.056 ns, 1 of 9,471 endpoints (`chain_in_sum[0]`) | tile sign-off, *Tile closure* |
| Core clock, top, slow corner | 7.2727 ns | setup -0.136 ns, 4 of 22,402 endpoints (SRAM read path) | top sign-off, *Top on the closed tile* |
| Hold, fast corner | met | tile +0.054 ns; top +0.010 ns | same runs |
| Flat timing against the tile models | every tile-port path within 100 ps | 7,224 paths, worst -0.088 ns (passes) | `make flat-timing`, *Top on the closed tile* |
| Hold on tile crossings (R6) | met at fast and slow | flat, worst +0.070 ns fast, +0.432 ns slow | `make flat-timing` |
| Clock, tile pin to flop | at most 2.0 ns, skew 0.5 ns | 1.40 ns mean, skew 0.377 ns (sign-off); in the top 1.44 ns latest, 0.378 ns | tile sign-off, `make clock-latency` |
| Clock, root to flop | at most 4.6 ns, skew 0.8 ns | 3.859 ns latest, skew 0.834 ns at slow (misses), 0.554 ns at fast | `make clock-latency` on the top |
| Port clock skew | sign-off's limit 0.3 ns | tile 0.201 ns | tile sign-off |
| Throughput | event_cycles x LANES / 6 <= 640 | 640 (six lanes) | bench workload |
| Bench | every run passes | 5 of 5 runs pass on RTL, synthesized and final netlists | tile sign-off (bench, gatesim) |
| Coverage | 90 % lines and branches | 100 % lines, 100 % branches (tile); 99.7 % lines, 99.7 % branches (top) | sign-off coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | top 26 of 30 and 15 of 20 (passes); tile 25 of 30 and 20 of 20 (83.3 %, misses) | `--only mutants`, tile sign-off |
| Utilization | 58 % tile, 52 % top's own area | tile 58.4 % placed, 64 % routed; top 47.1 % placed (misses the 4-point band) | `make check-floorplan` |
| Channels between tiles | at most 25 um | 20.16 um | `make check-floorplan` |
| East and west pins | same layer and track | 60 pairs on one Metal3 track | `make check-floorplan` |
| Static IR drop | 3 % per rail, summed over the levels | tile 0.067 %; top 0.298 %; sum 0.34 % (VDD) and 0.37 % (VSS), passes | sign-off ir, `make ir-sum` |
| Chain latency | at most 8 cycles | 7 cycles | `make chain-latency` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line is wider than 5 um; closest pair 33.8 um | `make tm2-spacing` |
| Scan | every chain shifts | 16 chains at the top (12 of 2,346 flops in the tiles, 3 of 3,422 and 1 of 83 in the top) | `make scan-flush` |
| DRC, LVS | clean | tile clean; top lvs clean, top drc not run to the end on the final layout | sign-off drc, lvs |
| Power | | tile 24.5 mW on the workload; top 214.9 mW, tiles included | sign-off power |
| Cells | tile 15,000, top 16,000 planned | tile 30,096 placed; top 58,524 at global route | *Tile closure*, *Top on the closed tile* |


## Open items

Every miss of the sign-off command stands in `signoff/pending` with its figure and cause. The project's own checks
that miss are listed here, with the run that shows them.

| Item | Figure | Run |
|---|---|---|
| Tile setup | -0.056 ns on `chain_in_sum[0]` to `u_chain.link_sum[0]` | tile sign-off |
| Tile mutants | 25 of 30 (83.3 %) against 85 %, five survivors that no top-level input reveals | tile sign-off |
| Top setup | -0.136 ns on four SRAM read endpoints of `u_outbuf.u_sram_out_1` | top sign-off |
| Top antennas | 2 nets (ratios 443 and 204 against 200) | top sign-off |
| Top capacitance, SRAM clock slew | `wire30897/X` 353 fF against 300; `u_sram_cal_5` `A_CLK` 0.411 ns against 0.38 at fast | top sign-off |
| Top levels | the tile's run of record says FAIL because of a pending row that it then met | top sign-off |
| Top drc | not run to the end on the final layout (it took 1 h 46 min on the previous one) | - |
| Clock skew over the whole block | 0.834 ns at slow against 0.8 | `make clock-latency` |
| Top placed utilization | 47.1 % against 52 % within 4 points | `make check-floorplan` |
| Cell counts | 3.6 times the top's plan, twice the tile's | synthesis |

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
| `make ci` | the landing checks: lock, design, bench and coverage of both levels, mutants of the top, the four-state and chain latency checks, the failing cases of the IR and TopMetal2 checks, the tile's flow through placement with the floorplan and scan check, and the early sign-off of both levels |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid and placement of one level |
| `make tile`, `make top` | one level to GDS, with the tile's abstract and Liberty views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the project's own checks and the hand-off views |
| `make own-checks` | the project's own checks on the built layouts, each with its failing case |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/flow/handoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |

The test command of the project is `make ci`, which `.ci/run` calls. `make signoff SIGNOFF_FLAGS=--record` also
writes each level's figures to `runs/signoff.csv`.

The project's own checks are `check-floorplan` (utilization, outline, pin sides and tracks, macros, keep-outs, scan
chains), `fourstate` (no control output unknown after reset), `chain-latency` (moment sums at most 8 cycles from
tile 0 to the top's register), `scan-flush` (every chain of both routed netlists), `flat-timing` (the tile models
against flat extracted timing on every tile-port path, and hold on every tile crossing), `clock-latency` (latency
and skew of both levels), `ir-sum` (the two levels' static IR drop added per rail) and `tm2-spacing` (the kit's
TM2.bR rule, which sign-off does not measure). Each has a `-bad` target that shows it failing on a bad input.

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
