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

STATUS_PLACEHOLDER

## Targets and results

TARGETS_PLACEHOLDER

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
