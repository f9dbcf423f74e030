=====================================
Tile clock tree, routing and sign-off
=====================================

The tile was taken from the placed database through the clock tree, global
and detailed routing, a timing repair on extracted parasitics, the GDS and
its three timing views. Timing is at the slow corner with 5 % derates and
220 ps of setup uncertainty, hold at the fast corner.

Clock tree
==========

The first tree put a buffer every 100 um on the upper levels and came out
twelve levels of ``sg13g2_buf_16`` deep. Hold repair was then allowed to
break setup and put a 0.7 ns delay cell on ``chain_in_index[1]``, whose
input budget of 6.1 ns leaves 0.6 ns inside the tile::

    CLOCK clk slow registers 4623 latency min 1.440 mean 1.624 max 1.833 skew 0.393 ns
    0.698    8.471 v hold9523/X (sg13g2_dlygate4sd3_1)
   -0.743   slack (VIOLATED)

With 200 um between buffers, a cluster diameter of 100 um, hold repair that
keeps setup, and a setup margin of 0.4 ns, the tree has five to six levels.
Leaf clusters hold at most eight sinks. The halo and chain inputs are hold
repaired against 50 ps more than their budget.

The figures after the tree and repair are given in the table below.

======================  ==============  ==============
Figure                  100 um buffers  200 um buffers
======================  ==============  ==============
Mean insertion, slow    1.624 ns        1.362 ns
Latest flop, slow       1.833 ns        1.493 ns
Skew, slow / fast       0.393 / 0.196   0.234 / 0.122
Setup WNS (placement)   -0.831 ns       +0.046 ns
Hold WNS                +0.045 ns       +0.025 ns
Hold buffers            278             155
======================  ==============  ==============

Routing
=======

Global routing with layer adjustments of 0.65 (Metal2), 0.15 (Metal3) and
0.15 (Metal4) had no overflow; Metal2 was 71 % used. Setup read -0.359 ns
(TNS -1.69 ns) on global-route parasitics. Detailed routing reached zero
violations in five passes, in 15 minutes on four threads.

The router left eight antenna violations. The first repair stopped because
the fill left no room for the diodes::

    [INFO DPL-0034] Detailed placement failed on the following 11 instances:
    [ERROR DPL-0036] Detailed placement failed.

The fill is now removed before the diodes are placed and put back after
them; the second route then had no antenna or routing violation.

First sign-off
==============

The first whole run on this layout passed drc, lvs, routing, antenna,
grid, placement, clocks, sdc and equivalence. It failed on the items below.

==================  ======================================================
Check               Result
==================  ======================================================
slack               setup -1.459 ns at slow, 34 endpoints, survivor queue read
electrical          fanout 32 on two gated tree roots (at most 8)
bench and others    the bench's SRAMs had no macro entry
==================  ======================================================

The flow's own report after routing had read +0.235 ns, because the
extracted parasitics were written but not read back, so the timer saw no
wires. The read path of the survivor queue is the cause::

    8  159.8910  2.0319  1.6887  5.9061 ^ _26265_/Y (sg13g2_nor2_1)
   -1.4594   slack (VIOLATED)

A final stage now repairs timing on the extracted parasitics of the routed
tile, splits clock nets of more than eight loads, destroys the wires of
every net whose cells changed or moved and routes them again. The SRAM
entry was added to the tile's configuration.

Repair on the routed tile
=========================

The final stage read -0.888 ns on its own extraction (sign-off read
-1.459 ns on the same layout). Sizing with a 0.6 ns margin changed 133
cells, the split added 8 clock buffers, and 1,071 nets were routed again.
The result did not improve::

    ECO nets rerouted 1071
    ROUTE antenna violations 7
    worst slack max -0.990
    tns max -6.012

The figures before and after the repair are given in the table below.

========================  ==============  ==============
Figure                    First route     After repair
========================  ==============  ==============
Setup WNS (own SPEF)      -0.888 ns       -0.990 ns
Setup TNS (own SPEF)      n/a             -6.01 ns
Hold WNS                  +0.040 ns       +0.035 ns
Router violations         0               0
Antenna violations        0               7
Clock fanout over 8       2 nets          0
Mean insertion, slow      1.02 ns         1.37 ns
========================  ==============  ==============

Sizing alone cannot close the survivor queue's read path. Its decode
drives 160 fF from ``sg13g2_nor2_1`` cells, and a rerouted net ends up
longer than before. The read select needs a register stage or a decoded
one-hot pointer in the RTL. The antenna repair must also follow the repair
route, which the final stage does not do yet. Sign-off was run again on this
layout; its result is in the pending list.

