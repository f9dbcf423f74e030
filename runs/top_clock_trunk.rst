==============================
Top clock trunk and strip tree
==============================

The top's core clock is built in two parts. The tree builder clocks the
strip's registers and clock gates, with the tiles and SRAMs taken off the
clock net first. The trunk to the six tiles is placed by script: a root
buffer above the SRAM row at the clk pin, a centre buffer in the logic band,
a west and an east branch buffer under tiles 1 and 4 over two repeaters
each, and one repeater and one tap a tile. Each SRAM is clocked one buffer
ahead of its wrapper's registers. Delay buffers at the head of the trunk
then bring the tiles' flops (tap arrival plus the tile's own insertion) to
the strip's mean arrival.

Trunk balance
=============

In the first trunk the middle tile of each half had its repeater at the
branch buffer, so its wire was 920 um shorter. Trimming the taps by size
matched the slow corner and left the middle tiles 90 ps early at the fast
corner. The middle tile's repeater now stands half a tile pitch away like
the others, and its wire runs back to the tap.

The tile pin arrivals (ns) are given in the table below.

======  ===================================  ===================================
Corner  Repeater at the branch buffer        Repeater half a pitch away
======  ===================================  ===================================
slow    1.436 1.526 1.439 1.450 1.539 1.454  1.537 1.537 1.515 1.540 1.538 1.516
fast    0.788 0.784 0.790 0.800 0.795 0.803  0.848 0.848 0.827 0.851 0.850 0.828
======  ===================================  ===================================

Strip tree
==========

Building the strip with ``-clk_nets`` on the strip net and every gated net
gave 0.99 ns of skew at the slow corner, because branches behind clock gates
are not balanced against free ones that way. The stock builder on the same
sinks gave 0.70 ns (2.84 to 3.54 ns). Its root already carries eleven delay
buffers that match the gated branches, so the strip's mean insertion is
3.25 ns at the slow corner, and the trunk needed six delay buffers to meet it.

Repair
======

Setup repair after the tree strung 36 ``rebuffer`` cells in series on one
path of the solve's multiplier, which then read -1.413 ns. Chains of four
or more are removed after each setup repair and the paths repaired by
sizing only, which gave -0.795 ns (TNS -61 ns) on placement parasitics.
Hold repair added 1,303 buffers, most on the SRAMs' data pins, and left
+0.040 ns.

=========================  ============  ==============
Figure                     Chains kept   Chains removed
=========================  ============  ==============
Setup WNS                  -1.413 ns     -0.795 ns
Setup TNS                  -82.9 ns      -61.2 ns
Hold WNS                   +0.024 ns     +0.040 ns
Registers' latency, slow   2.82-3.49 ns  2.82-3.51 ns
=========================  ============  ==============

The remaining misses are in ``u_results.u_solve.u_multiplier``, from
``multiplicand_select`` through the multiplier's operand select, and on
``pix_tready`` into ``u_outbuf.pix_slot``. Both are logic depth, not the
tree. This run used the tile's views from its first routed layout and a
clock insertion of 1.40 ns read at global route; the routed tile's own
figure is 1.02 ns, which moves the tiles' flops 0.38 ns earlier.

Global route
============

Global routing of the top (layer adjustments 0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5) had no overflow, at 37 % usage. Setup repair there with
new buffers and then removing their chains crashed ``remove_buffers``::

    REPAIR rebuffer chain cells removed: 64
    Signal 11 received
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

The repair at global route now sizes only. It gave -0.902 ns (TNS -59.0 ns)
and hold +0.047 ns after 536 more hold buffers, with the registers' clock
latency at 2.47 to 3.23 ns at the slow corner (skew 0.76 ns) and cfg_clk at
0.57 ns (skew 0.01 ns). The misses are the solve's step decode into its
work registers. With nearly a nanosecond missing, the top was not routed in
detail.

