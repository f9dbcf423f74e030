===============================
Hillas engine integration notes
===============================

1. Hand-off views
=================

The engine is handed to chip integration as the routed top ``hillas_top``,
which contains six copies of the hardened tile ``hillas_tile``. The Makefile
builds every view from a clean checkout with the installed tools. The views are
listed below.

=================  ============  ==============================================
View               Level         Content
=================  ============  ==============================================
GDS                tile, top     Final layout. The top's GDS contains the
                                 tiles' layout.
Abstract (LEF)     tile          Outline, pins and blockages, read by the top.
Liberty            tile          Slow (1.08 V, 125 C), typical (1.20 V, 25 C)
                                 and fast (1.32 V, -40 C), from extracted
                                 parasitics.
Netlist            tile, top     Verilog of the routed design.
Parasitics (SPEF)  tile, top     Extracted at each corner. The top's file
                                 refers to the tiles by instance.
Constraints (SDC)  tile, top     One file a level and mode (``func``,
                                 ``shift``).
=================  ============  ==============================================

``make handoff`` collects these views in ``build/flow/handoff``, one folder a
level, with a SHA-1 manifest. The SPEF comes at three corners, with the wire
capacitance scaled as the sign-off extraction scales it (1.12 at the slow
corner, 0.88 at the fast corner, nominal at the typical corner). The SDC files
source the sign-off command's helper for the mean clock arrival at the port
registers, so they are read where that helper is installed.

For flat timing the top's netlist is linked with the tile's netlist, and each
tile instance gets the tile's parasitics. With the tile's Liberty views, the
top's timing on every tile-port path must lie within 100 ps of flat timing,
which ``make flat-timing`` checks. The views carry a late and an early
clock-to-output arc on every output (the early one marked
``sdf_cond : "early"``) and setup and hold tables over the input slew and the
clock slew at the tile's pin, and every checked input carries a
``max_transition`` of 2.5 ns, the end of those tables.

The block is a strip between the link receivers to the south and the trigger
logic to the north. Its outline is 5,609.76 x 1,481.76 um, an aspect of 3.79,
with tiles of 901.44 x 979.02 um. This is larger than the plan's
4,227.36 x 1,062.18 um, because the synthesized design is much larger than the
plan's estimate. The outline is derived in *Hillas engine specification*,
section 9.1. The waveform input is on the south edge, both result streams on
the east edge and the register port, configuration clock and test ports on the
west edge.


2. Clock alignment
==================

Every port budget counts from the mean clock arrival at the block's own port
registers, not from the clock pin. The chip must therefore clock its own
registers on each interface in step with that reference arrival. A difference
between the two comes out of the budget outside the block. The reference of
each port group is the clock pin arrival plus the block's insertion delay to
that group's registers. The registers of each group are listed below.

================  ===========  =====  ==========================================
Ports             Clock        Mode   Reference registers
================  ===========  =====  ==========================================
``wave_*``        ``clk``      func   Input registers and ``wave_tready``
                                      registers of the six stripes
``hillas_*``      ``clk``      func   Record register and its ready logic at the
                                      east end
``pix_*``         ``clk``      func   Output buffer read registers at the east
                                      end
``reg_*``         ``cfg_clk``  func   Configuration side of the register port
``scan_*``        both         shift  First and last flops of each chain
================  ===========  =====  ==========================================

The clock trees have not been built yet, so the insertion delays to these
registers are not known, and every timing figure so far rests on ideal clocks.
The budgets outside the block are given in *Hillas engine specification*,
section 12.2, each way and with a minimum of 0. They assume that an
``sg13g2_buf_4`` drives each input and that each output has a load of 20 fF.

``clk`` and ``cfg_clk`` are asynchronous, and the block assumes no phase
between them. Scan shift runs both clocks at 25 MHz.


3. Resets
=========

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released
at any time, without reference to a clock, because the block synchronizes them
itself. Each must stay low for its minimum length with its clock running, and
either may be applied alone. The minimum lengths and the block's behaviour under
each reset are given in *Hillas engine interface*, section 8.

After ``rst_n`` the block raises ``wave_tready`` by itself, and the source needs
no further signal to start. A source that was part way through an event when
the reset came gives one record flagged early_tlast for the rest of that event.
In scan test ``test_mode`` is high, which bypasses the reset synchronizers, so
``rst_n`` and ``cfg_rst_n`` then act directly on the flops.


4. Tie-offs
===========

The test ports are tied as listed below in function.

================  ==========  ==============================================
Port              Function    Test
================  ==========  ==============================================
``test_mode``     tie low     high for scan test
``scan_en``       tie low     high during shift
``scan_in``       any value   chain inputs
``scan_out``      unused      chain outputs
================  ==========  ==============================================

The tile's own tie-offs are made inside the top and need nothing from the chip.
The top ties each tile's ``tile_index``, tile 0's ``west_in_*`` and
``chain_in_*`` and tile 5's ``east_in_*``. Each SRAM has ``A_DLY`` tied high
and its BIST inputs tied off.


5. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. It is fed at the ends of its
TopMetal1 straps on the north and south edges and at the ends of its TopMetal2
straps on the east and west edges, and the chip's grid must connect at those
points. The block's static drop is held to 3 % of the supply between those
points and every cell, shared as 1.5 % in the tile and 1.5 % in the top. The
chip's own drop to the feed points comes on top of that. The drop has not been
computed yet at either level.

The block uses signal layers up to Metal5 and power on Metal5, TopMetal1 and
TopMetal2. The TopMetal1 straps are 2.2 um wide at a pitch of 57.6 um and the
TopMetal2 straps 4.0 um wide at a pitch of 75.6 um. TopMetal2 lines wider than
5 um keep 5 um of space where they run side by side for over 50 um, and chip
straps that join the block keep the same rule.
