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

![Placed top level: six tiles along the north edge, the SRAM row on the south edge](runs/hillas_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at full size on the designed
floorplan with scan flops, stitched chains and clock gates. The tile is routed to GDS with its LEF and three Liberty
views, and its whole `signoff run` ends SIGNOFF FAIL on setup (-0.406 ns), hold (-0.021 ns on two scan paths), port
clock skew, five slew pins and its own mutant draw (80 %), each listed in `signoff/pending`; drc, lvs, routing, antenna, gatesim,
equivalence, rtl, ir and crossings pass. The top reaches global route with setup +0.051 ns and no overflow, and its
detailed route ends with no violation and one antenna net; its final stage stopped on a script error in the clock
fanout split, so the top has no GDS or sign-off run yet. The RTL is not frozen yet.

The cell counts are well above the plan's estimates: about 28,000 placed cells a tile against 15,000, and about
60,000 in the top's own logic against 16,000, which is also above the 32,000 ceiling. `LANES` is 6: at three lanes
the tile synthesized to 24,893 cells against 25,948 at six (4 % fewer), so neither setting comes near the estimate,
and six keeps the planned 640-cycle event.

## Targets and results

Each figure names the run that made it; the run records are in `runs/` (table in *Runs of record*). Bench,
coverage and mutant figures come from `signoff run signoff/hillas_top.toml --only ...` on the RTL of commit 404a388.
The tile's layout and sign-off (*Tile rebuild*) were made from the RTL of commit d4c53c3, which the tile's files
have not changed since; the top's rebuild from the RTL of commit 404a388; the first placement from commit 537da95.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, tile | 7.2727 ns, 5 % OCV, 220 ps | setup -0.406 ns (TNS -1.09, survivor queue head select) | tile sign-off, *Tile rebuild* |
| Core clock, slow corner, top | 7.2727 ns | +0.051 ns at global route | *Top rebuilt on the retimed RTL* |
| Hold, fast corner | met | tile -0.021 ns (2 scan paths); top +0.038 ns at global route | same runs |
| Throughput | event_cycles x LANES / 6 <= 640 | 640 (six lanes) | bench workload |
| Bench | every run passes | 5 of 5 runs pass | bench |
| Coverage | 90 % lines and branches | 99.7 % lines, 99.7 % branches | `--only coverage` |
| Mutants | 85 % of 30, 70 % of 20 in control | top 26 of 30 and 15 of 20 (passes); tile 80 % (misses) | `--only mutants`, tile sign-off |
| Utilization | 58 % tile, 52 % top's own area | 58 %, 51.5 % (placement) | *Tile rebuild*, first placement |
| Channels between tiles | at most 25 um | 20.16 um | first placement |
| Clock, tile pin to flop | at most 2.0 ns, skew 0.5 ns | 1.878 ns latest, skew 0.579 ns (slow) | *Tile rebuild* |
| Clock, root to flop | at most 4.6 ns, skew 0.8 ns | 3.20 ns latest, strip skew 0.71 ns, about 0.9 ns with tile flops | *Top rebuilt on the retimed RTL* |
| Static IR drop | 1.5 % a level | tile passes sign-off's ir; top not run | tile sign-off |
| Chain latency | at most 8 cycles | 7 cycles (RTL schedule) | specification |
| DRC, LVS | clean | tile clean; top not run | tile sign-off |
| Power | | tile 24.2 mW on the workload | tile sign-off |
| Flat timing against the tile's models | within 100 ps | not run | - |
| Cells | tile 15,000, top 16,000 planned | tile 28,482 placed, top 58,642 at global route | *Tile rebuild*, *Top rebuilt on the retimed RTL* |

## Documents

The specification, the interface (ports, registers, record formats and the outcome wherever requests meet), the
design review table and the integration notes are in `doc/` as reStructuredText. The run records are in `runs/`.

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. `.ci/run` checks that they are present and installs the Debian
packages it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design and bench of both levels, mutants of the top, the tile's flow through global placement with the floorplan and scan check, and the early sign-off of both levels |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid and placement of one level |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make cases` | regenerates `tests/cases/` from the reference model |

The test command of the project is `make ci`, which `.ci/run` calls.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level bench; `tb/unit/` holds unit benches of single modules |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/`, `runs/` | documents and run records |
