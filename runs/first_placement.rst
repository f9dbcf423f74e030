=======================================
First placement of the tile and the top
=======================================

The first synthesis of the RTL came out well above the planned sizes, so the
outline estimate of the plan could not hold the placed design with scan
flops. The tile was floorplanned at the estimate once, found at 93 % after
scan replacement, and the outline of both levels was recomputed from the
synthesized and scan-replaced cell areas. Both levels were then placed on the
recomputed floorplan.

The synthesis figures of both levels are given in the table below. Area
excludes the SRAMs and tiles.

==========================  ==========  ============  ======  ===========
Stage                       Cells       Area (um2)    Flops   Clock gates
==========================  ==========  ============  ======  ===========
Tile, synthesis             25,948      417,528       4,623   87
Tile, ABC buffers removed   24,236      402,606       4,623   87
Tile, scan flops            24,237      469,717       4,623   87
Tile, placed                28,062      498,911       4,623   87
Top, synthesis              59,480      989,173       11,392  163
Top, ABC buffers removed    45,718      873,801       11,392  163
Top, scan flops             48,902      1,062,266     11,392  163
Top, placed                 60,470      1,157,351     11,392  163
==========================  ==========  ============  ======  ===========

The tile holds 1.7 times and the top 3.8 times the planned cell count. The
survivor queue (1,449 flops) dominates the tile, and the six collector stages
(about 1,100 flops each) and the results block (2,256) dominate the top.

Outline
=======

At the estimate (671.04 x 771.12 um, core 505,049 um2) the scan-replaced tile
filled 93 % of its core. The tile core was resized for 58 % at the expected
placed area of 500,000 um2, with the tile pitch kept at a multiple of the
57.6 um strap pitch and the height at whole rows. The top then follows from
six tile pitches and its own area at 52 %.

=================================  ======================  ======================
Item                               Estimate                Recomputed
=================================  ======================  ======================
Tile outline                       671.04 x 771.12 um      901.44 x 979.02 um
Tile core                          505,049 um2             866,387 um2
Tile pitch (channel 20.16 um)      691.20 um               921.60 um
Strip height                       291.06 um               502.74 um
Die                                4227.36 x 1062.18 um    5609.76 x 1481.76 um
SRAM gaps                          100.32 um               297.60 um
=================================  ======================  ======================

Placed results
==============

Timing is at the slow corner with ideal clocks, 5 % derates and 220 ps of
setup uncertainty, on placement parasitics. Hold is at the fast corner.

=============================  ==========  ==========
Figure                         Tile        Top
=============================  ==========  ==========
Utilization                    57.6 %      51.5 %
Setup WNS                      +0.080 ns   +0.005 ns
Setup TNS                      0           0
Setup WNS at global route      -0.018 ns   -0.855 ns
Hold WNS (ideal clocks)        +0.092 ns   -0.520 ns
Global route overflow          0           0
=============================  ==========  ==========

The tile's internal paths keep at least 0.9 ns; its worst paths are the port
budgets (``chain_in_*`` at 6.1 ns, ``rst_n`` at 4.0 ns). The top's worst
paths are the solve's multiplier select (``u_results.u_solve``) and
``pix_tready`` through 13 levels into ``u_outbuf.pix_slot``. Its hold misses
are the SRAMs' ``A_DIN`` pins, whose hold time at the fast corner is about
0.83 ns; they are left for hold repair after the clock tree.

Two flow faults were found on the way. Rebuffering placed chains of up to 60
buffers at one spot, which cost several nanoseconds once legalized; chains of
four or more are now removed and the paths repaired by sizing. The scan
enable was timed at the functional period in the flow, which gave -5.8 ns on
the tiles' ``scan_en`` pins; its setup is now left to the shift mode.

Not checked: clock tree, routing, hold after the tree, and the shift mode's
timing beyond the early sign-off run.
