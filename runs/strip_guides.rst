==================================
Module regions for the top's strip
==================================

The committed placement of the 120-row strip uses the SRAM gaps and the
west end lightly. In the baseline below only 13.6 % of the free sites west
of x = 920 um and 28.5 % of those in the SRAM gaps are used, against
54.8 % east of x = 4,600 um, and 23.8 % of the strip's 20 um bins are under
20 % full. The floorplan of the specification (section 9.2) places the
feeders under their tiles beside their wave pins, the collector stages
along the band, the register port at the west end and the solve and
output buffer control at the east end. Nothing in the flow ties the
modules to those places.

The experiment added ``flow/scripts/strip_guides.tcl``. It ran sourced from
``place.tcl`` in a clone of its own, just ahead of ``global_placement``,
which then dropped ``-timing_driven`` (see below), and ``remove_strip_guides``
ran right after it. The committed ``place.tcl`` does not source it, so the
committed flow is unchanged and the script's stage settings (``guide_core``,
``guide_utilization`` 0.60, ``guide_channel_rows`` 3) are not in the
committed stage settings. It gives
every movable cell of the strip a module, from its instance path or, for
the gates that synthesis left unnamed, from the modules of its neighbours
on nets of at most 40 pins. It then builds one odb region and one group
per guided module, each a single rectangle sized for its cells at 60 %,
with channels of three rows between them. The regions guide global
placement only. They are removed right after it, so repair buffers, the
clock tree and every legalization see none. All runs started from the
synthesized netlist, floorplan and power grid of the *Clean sign-off run*,
with the views of *Tile with the hold-cell limit*, and ran ``place.tcl``
with ``THREADS=4`` in a clone of their own.

Tool limits met
===============

Global placement supports regions only in part, and four of its limits
shaped the script:

- Every placement blockage of the die is subtracted from each region's own
  area (``Utilization: -6.404 %``, target densities of -0.06 to -0.24), and
  the placement diverged (GPL-0305). The 19 blockages (channels, tile
  keep-out rows, SRAM halos) are lifted while the regions exist and restored
  unchanged before any legalization.
- A region of several boxes is placed over their bounding box
  (``Region area: 1207773.504 um^2`` for boxes of 453,634 um2), so every
  region is one rectangle.
- Timing-driven placement stopped in its repair, in the virtual and in the
  kept passes, with ``[CRITICAL RSZ-2008] buffering pin _50927_/Y: wire
  step options empty``. The guided placement is driven by wirelength, and
  the repair after it runs as usual.
- Cells left outside every region either diverged (2,856 cells with a mean
  net of 2,805 um) or converged first and ended the placement at iteration
  177, with the regions still at 30 to 95 % overflow. No cell stays outside
  a region, and the ties of tile, SRAM and port pins join the module at
  that pin.

Variants
========

Three guided variants were run, each from what the previous one showed.

Variant A gave every module its own region: feeders in the SRAM gap of
their wave pins, collector stages under their tiles from the top of the
band, the output buffer control along the two survivor SRAMs, the last
collector stage and the sums register with the framer above it, the
register port at the west end, and the solve in the band left below the
collector stages. Its first form left the calibration SRAM wrappers free
and stopped at the wirelength guard (329.6 um a net). With the wrappers in
strips along their SRAMs' pins, the register file and the core reset
synchronizer beside the clock pins in gap 3, and no cell outside a region,
global placement converged at 114.5 um a net. The solve was then a band of
3,590 x 102 um, and repair started from -23.364 ns on 2,538 endpoints
(``u_results.u_solve.u_divider.remainder[21]``). It was stopped after
16 minutes without a finished pass.

Variant B guided only the modules held by pins and SRAMs (feeders,
calibration wrappers, output buffer control, register port and register
file) and left the rest to the placer. The placement of the 30,601 cells
outside the regions did not converge. Their overflow stayed between 0.35
and 0.43 while the density penalty grew to 1e27, then rose to 0.99 by the
5,000-iteration limit (GPL-1010), and the guard stopped the stage at
2,514.6 um a net.

Variant C (``guide_core 0``) keeps B's regions, puts
the collector stages, output buffer control, sums register, framer and
solve into one region over the rest of the band, and lets the placer
arrange them there. It is the only guided variant that completed the
stage::

    GUIDE core         cells  34103 area   773555 um2 region  1540832 um2 utilization 0.50 (101.3 170.1 5609.8 449.8)
    CHECK placement wirelength 3571644 um over 43562 nets, 82.0 um a net
    worst slack max -2.491

Variant A is kept in the script behind ``guide_core 1``. Variant B is C
without its core region and is not kept.

Results
=======

The figures of the baseline and of variant C are compared in the table
below. Wirelength is the placer's HPWL after legalization and mirroring,
and the mean a net is taken over every placed net. Setup is at the slow
corner on placement parasitics, as ``report.tcl`` prints it. Global route
used the layer adjustments of the stage settings and the Metal5 pad
obstructions of ``grt.tcl``, with 20 congestion iterations, on the placed
databases before any clock tree.

================================  ==============  ==============
Figure                            Baseline        Variant C
================================  ==============  ==============
HPWL, placed                      4,230,493 um    4,821,427 um
Mean wire a net, placed           79.6 um         91.2 um
Mean wire a net, global place     73.2 um         82.0 um
Setup WNS, placement              +0.045 ns       -2.491 ns
Setup TNS, placement              0               -477.3 ns
Cells, area                       52,414,         52,275,
                                  1,026,110 um2   1,050,262 um2
Global route overflow             8               4,893
Global route wirelength           5,909,968 um    6,799,312 um
Setup WNS, global route           -0.491 ns       -2.035 ns
Bins under 20 % full              23.8 %          20.8 %
Bins over 80 % full               14.1 %          10.8 %
Used sites, west of 920 um        13.6 %          35.1 %
Used sites, SRAM gaps             28.5 %          45.5 %
Used sites, east of 4,600 um      54.8 %          37.9 %
Stage run time                    384 s           952 s
================================  ==============  ==============

Variant C spreads the strip as the floorplan intends, but it costs 14 % of
wirelength, 2.5 ns of setup and about 4,900 overflows. Its worst endpoints
are ``u_regport_core.read_data`` and ``acknowledge`` (-2.49 to -2.35 ns),
whose reads come from the register file in gap 3 and from all six
calibration wrappers. Of the 300 worst endpoints, 113 are in the
calibration wrappers, 84 in ``u_results``, 59 in ``u_regfile`` and 34 in
``u_regport_core``.
The overflow lies over tile 0, where nets of the west-edge ports and the
register port detour (4,731 of 4,893), and in a column over SRAM 4. The
register port's region at the west end is the main cause of both. Without
timing-driven global placement, repair also has more to do: 8,543 buffers
in 1,325 nets after the guided placement, against 2,049 in 112 nets after
the timing-driven one, whose own passes had already inserted 6,782.

No variant is better than the committed placement, so the flow keeps its
unguided, timing-driven global placement. The densities of the two
placements are shown in ``runs/strip_guides_baseline.png`` and
``runs/strip_guides_density.png``, and the global-route overflows in
``runs/strip_guides_overflow_baseline.png`` and
``runs/strip_guides_overflow.png`` (red marks over the die outline, drawn
from the congestion reports because the viewer's congestion heat maps
stayed empty offscreen).

Not run
=======

No clock tree, detailed route or sign-off was run on any of these
placements. An unguided placement driven by wirelength alone was not run,
so the share of variant C's setup loss that comes from dropping
timing-driven placement is not known. A variant C with the register port
kept to its configuration side (``u_regport_cfg`` and the configuration
reset) and its core side left in the core region was not run. All figures
are at four threads, and the committed placement's were taken at eight.
