======================
Top on the closed tile
======================

The top was built again from its placement on the tile of *Tile closure on
sign-off parasitics and balanced clocks*, with the flow changes of that record
and of *First sign-off of the routed top*. Its placement was made while the
tile was being rebuilt, with the previous tile's views, whose outline and pins
are the same. All stages ran on seven or eight threads.

Clock tree
==========

The tree stage put five delay buffers ahead of the trunk, because the strip's
registers arrived later than the tiles' flops. The new balance stage then moved
the late gated branches of the collectors and results up the tree::

    CLOCK clk slow registers 10266 latency min 2.860 mean 3.351 max 3.734 skew 0.874 ns
    CLOCK gated branches against the mean of 3.351 ns: 53 moved up, 17 padded
    CLOCK gated branches against the mean of 3.378 ns: 29 moved up, 4 padded
    CLOCK clk slow registers 10266 latency min 3.120 mean 3.360 max 3.642 skew 0.522 ns

The strip's skew was 0.453 ns at global route and 0.783 ns after the final
stage (latest register 3.859 ns against 4.6 allowed). The trunk's delay
buffers were decided before the balance stage moved the strip earlier, so the
tiles' flops now arrive about 0.25 ns after the strip's mean.

A first version of the stray-register move also moved clock gates to leaves.
It put 44 registers of ``u_results`` 1.4 ns late (latest 5.17 ns), and gates
are now left where the tree builder hung them.

Global and detailed route
=========================

Global routing left 58 overflowing edges of 1.84 million at 38 % usage, in a
few spots that 100 extra iterations did not clear. Antenna repair at that
stage rerouted through them for over half an hour without ending, so the top's
global route now allows the overflow and leaves antennas to the routed
stages. Detailed routing reached no violation, and the 241 antenna nets it
found were repaired in the route stage. The 12,999 Metal5 pads of the grid's
via stacks carry routing obstructions, against the M5.b errors of *First
sign-off of the routed top*.

Final stage and ECO
===================

The final stage's first round left the routed setup at -0.362 ns. The worst
path ran from ``u_tile_5/surv_valid`` into the enable of a collector's clock
gate through a ``sg13g2_nor4_1`` at 2.18 ns of slew. ``repair_timing`` repairs
data endpoints only and reported its own endpoints met. The third round, on
slew and capacitance, sized that path, and the stage ended as below. The ECO
stage (``eco_gating.tcl``) then found no failing gate enable, and repaired the
last slew, capacitance and hold misses on the extracted wires.

====================  =========  =========  ===========
Figure (flow)         Final      ECO        Snapshot top
====================  =========  =========  ===========
Setup WNS, slow       -0.138 ns  -0.136 ns  +0.056 ns
Setup TNS             -0.392 ns  -0.388 ns  0
Hold WNS, fast        -0.020 ns  +0.022 ns  +0.017 ns
Slew pins over        1          1          0
Capacitance pins      4          0          1
Strip clock skew      0.783 ns   0.783 ns   0.720 ns
====================  =========  =========  ===========

The snapshot top is the layout of *First sign-off of the routed top*, on the
previous tile.
