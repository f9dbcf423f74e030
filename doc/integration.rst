===============================
Hillas engine integration notes
===============================

1. Design and hand-off views
============================

The engine is handed to chip integration as the routed top ``hillas_top``,
which contains six copies of the hardened tile ``hillas_tile`` and eight
``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs. It is a strip between the link
receivers to the south and the trigger logic to the north, with the waveform
input on the south edge, both result streams on the east edge and the register
port, configuration clock and test ports on the west edge. The tile's views are
handed over too, for a chip that places the tile by itself.

``make handoff`` writes the views below into ``build/flow/handoff/hillas_tile``
and ``build/flow/handoff/hillas_top``, one folder a level. It reads the routed
layouts as the flow left them and rebuilds nothing.

==================  =================================  =======================================
View                Files                              Content
==================  =================================  =======================================
GDS                 ``LEVEL.gds``                      Final layout. The top's GDS contains the
                                                       tiles' and the SRAMs' layout.
Abstract (LEF)      ``LEVEL.lef``                      Outline, pins and obstructions. The
                                                       top's is written from its routed
                                                       database.
Liberty             ``hillas_tile_CORNER.lib``         Tile only, at slow (1.08 V, 125 C),
                                                       typical (1.20 V, 25 C) and fast
                                                       (1.32 V, -40 C), from extracted
                                                       parasitics.
Netlist             ``LEVEL.v``                        Routed netlist.
Netlist, supplies   ``LEVEL_pg.v``                     Routed netlist with ``VDD`` and ``VSS``
                                                       on every cell, tile and SRAM, for
                                                       chip-level LVS.
Parasitics (SPEF)   ``LEVEL_CORNER.spef``              Extracted, at each corner.
Constraints (SDC)   ``LEVEL_MODE_CORNER.sdc``          One file a mode (``func``, ``shift``)
                                                       and corner, in plain SDC.
Manifest            ``manifest.txt``                   Commit, tree state, origin and sha256
                                                       of every file.
==================  =================================  =======================================

The target fails when a view is missing or older than its routed database, when
a corner's parasitics are not the nominal extraction with the wire capacitance
scaled as sign-off scales it (1.12 at slow, 1.0 at typical, 0.88 at fast), or
when the top's GDS does not contain the tile's and the SRAM's complete layout
cell for cell, front-end layers included, or when any hand-off file names the
absolute path of the checkout that built it. The top's abstract is written only
after the tile and SRAM masters in the top's database are found equal, shape
for shape, to the tile's LEF and the kit's SRAM LEF. The manifest names the
commit of the checkout that wrote the views and whether its tree was clean. The
layouts may have been built from an earlier commit, so the manifest also counts
the stage sources named in the flow's stamps that differ from the checkout, and
for each origin it states whether it was an input of the last whole sign-off
run of either level with the same sha256.

No view holds the checkout's path, the GDS files carry zero dates, the SPEF
copies have their ``*DATE`` line cleared, and the SDC headers name the commit
and the checksums of the routed DEF and of the SPEF copy, so two builds of one
layout at one commit give the same checksums. Every hand-off file of the
tile was shown equal in two builds (run record *Fifth clean sign-off run*,
section *Hand-off after the run*). A rebuild of commit 69c3d80 on a second
machine gave the same GDS, LEF and netlists of both levels and the same
tile Liberty views as the manifests of release 1.0.2 (run record
*Releases*, section *Rebuild of release 1.0.2 on a second machine*). Its
SPEF and SDC files differ from those manifests, which predate the SPEF and
SDC change, and the top's SPEF and SDC files of two builds of one commit
have not been compared.

The hand-off set leaves out the kit's own views, which the chip reads from the
kit. The standard-cell Liberty is the flow platform's copy in
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, which sign-off reads. The copy in the
kit's ``libs.ref/sg13g2_stdcell`` is a later revision (0.1.4 against 0.1.3)
with changed contents, so the chip must time the block with the platform copy or
time it again. The SRAM's Liberty, LEF and GDS are the kit's
``libs.ref/sg13g2_sram`` views.

1.1 Constraints
---------------

The project's constraints take every port delay from the sign-off command's
helper, which measures the mean clock arrival at the block's registers. The
hand-off constraints carry the result instead, so they are read in plain
OpenSTA or OpenROAD without the helper. ``scripts/handoff_sdc.tcl`` reads the
routed database and one corner's parasitics, reads the project's constraints as
sign-off reads them (with the built tree, propagated clocks and the sign-off
corner's name, which selects the tile's hold budgets) and writes them out. Each
port delay then names its reference pin, the register clock pin nearest the
mean arrival, and the file states its units. The header of each file names the
script, its inputs with their sha256, the commit, the corner and the reference
arrivals. A file serves one corner only, because the reference pin and the
tile's hold budgets differ between corners. The reference pins of the top's
files are those that the top's last sign-off run timed against, at every mode
and corner.

1.2 Read-back check
-------------------

``make handoff`` ends with ``make handoff-check``, which reads each level's
hand-off set alone into a fresh OpenSTA session: the netlist, the tile's
Liberty (at the top), the kit's SRAM and cell Liberty, the SPEF and the SDC. It
runs both modes at the slow and fast corners. It fails on a missing file, on any
warning or error while the SDC is read, and on any net with loads that the SPEF
does not annotate. ``make handoff-check-bad``, which ``make handoff`` also runs,
shows it failing on a renamed reference pin, on a SPEF with one net left out and
on a missing netlist. It also shows the GDS check failing on a top GDS whose
tile is reduced to its outline, and the pin table of section 2 failing on a tile
whose east pin misses the y of its west partner.

The figures below are from release 1.3, the layouts of run record
*Thirteenth sign-off run* (commit 30c9145), read back by that run's ``make
handoff``.

.. include:: integration_timing.rst

The figures equal those of each level's sign-off run but for the last
digit of rounding. The tile's constraints carry the
specification's tile hold budgets (165 ps at fast and 301 ps at slow on the
halo and chain inputs), and the tile repairs hold against them. Inside the
top the crossings are timed on the tile's views with the top's own trees.
Flat timing of the same layouts in *Thirteenth sign-off run* (``make
flat-timing``) gives the worst hold on any tile port as +0.081 ns at the
fast corner (``u_tile_2/surv_data[29]``).

1.3 Cells in the top's GDS
--------------------------

The top's GDS is streamed with the tile's GDS read in. The stream adds the
shapes of cells of the same name together, so the flow reads the tile through
a copy (``scripts/gds_tile_copy.py``) in which the tile's own cells, its
router vias, carry the prefix ``hillas_tile_`` and its standard cells are left
to the kit's definitions. The copy is checked cell for cell against the
tile's GDS. Sign-off lvs and
drc on the main rules pass on the top GDS of *Thirteenth sign-off run*, and
``make antenna-strict`` passes on it (four gates at ratios of 200.1 to
203.0 against 200, within the 220 that may stand). ``make drc-extra`` with
the kit's extra rules passed on the release 1.1 top GDS (*Eighth clean
sign-off run*, section *Extra DRC rules*) and was not run on the release
1.2 and 1.3 GDS. A chip that merges the block with its own standard-cell GDS
must still resolve standard cells by name rather than add their shapes.

1.4 Regeneration
----------------

The tables in sections 1.2, 2, 3, 5, 6 and 8 are generated from the layouts by
``make handoff-doc``, which runs after ``make handoff`` and ``make scan-flush``.
``scripts/pin_table.tcl`` writes the outline and pin tables from each level's
routed database, and ``scripts/handoff_doc.py`` writes the others from the
hand-off views, their check, the scan flush and the sign-off reports. They
were last generated from the layouts of run record *Thirteenth sign-off run*
(commit 30c9145, release 1.3, the 131-row strip, die 5,264.16 x 1,413.72 um). ``make signoff`` does not run ``make handoff-doc``, so the tables must
be generated again after any change of layout.


2. Outline and pins
===================

The figures of this section are read from the routed databases of run
record *Thirteenth sign-off run*, the layouts of commit 30c9145 (release 1.3). Pin
offsets are measured from the die origin at the south-west corner. The
placement of the pin groups is derived in *Hillas engine specification*,
section 9.3.

2.1 Top
-------

.. include:: integration_hillas_top.rst

Within a bus the spacing varies by a track where the placement rounded to the
grid. The abstract gives every pin's exact position. The supply pins on Metal1
at the east and west edges are the ends of the standard-cell rails. They are not
feed points (section 5).

2.2 Tile
--------

.. include:: integration_hillas_tile.rst

2.3 Tile array rule
-------------------

The tiles are placed in one row, all in R0, at the same y and at a pitch of
864.00 um, which leaves a channel of 20.16 um. Every east pin lies on Metal3 at
exactly the y of the west pin that it meets in the next tile, so each crossing
is one straight Metal3 wire, and the channels hold nothing else. A chip that
arrays the tile itself must keep the copies in R0 at one y, with a pitch that
is a multiple of the 0.48 um track pitch and of the 57.6 um strap pitch, so
that every pin lands on a track and the chip's straps lie on the tile's Metal5
supply pins. The channel may be at most 25 um wide, which is the
specification's limit, and the tile's halo and chain budgets assume a wire of
about 0.05 ns across it (*Hillas engine specification*, section 12.3).


3. Clock alignment
==================

Every port budget counts from the reference arrival of its clock inside the
block, not from the clock pin. The chip must therefore clock its own registers
on each interface at the block's clock pin arrival plus that reference arrival.
Any difference comes out of the budget outside the block, from setup in one
direction and from hold in the other. The budgets outside the block are given
in *Hillas engine specification*, section 12.2. They assume an
``sg13g2_buf_4`` driving every input, the clocks included, 20 fF on every
output, 220 ps of setup and 50 ps of hold uncertainty, and 5 % derates.

The reference arrivals below come from the hand-off constraints that run
record *Thirteenth sign-off run* wrote for the layouts of commit 30c9145. The chip
should align to the mean. The late and early figures are what the hand-off
constraints time against.

.. include:: integration_clocks.rst

``rst_n`` and ``cfg_rst_n`` need no alignment. Each is bounded to one core
period from its pin and has no hold check, because it is synchronized inside
the block. ``clk`` and ``cfg_clk`` are asynchronous, and the block assumes no
phase between them. The tile's references matter only to a chip that uses the
tile by itself.


4. Resets
=========

``rst_n`` and ``cfg_rst_n`` are active low. Each may be asserted at any time,
without reference to a clock, and released at any time, because the block
releases it through a two-stage synchronizer at its clock root. Each clock must
run while its reset is low. ``cfg_clk`` may stop between register accesses,
and ``clk`` while no event is in flight. An access waits for ``clk``. Either reset may be applied alone, and both may be
applied together in any order. The minimum lengths, from *Hillas engine
interface*, section 8.3, are listed below.

===============  ============================  =====================================
Reset            Minimum low time              Held in reset
===============  ============================  =====================================
``rst_n``        8 ``clk`` cycles              Tiles, feeders, framer, collector,
                                               output buffer pointers, solve,
                                               register file
``cfg_rst_n``    4 ``cfg_clk`` cycles          Configuration side of the register
                                               port
===============  ============================  =====================================

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` the block raises ``wave_tready`` by itself, no earlier than the cycle
after both parts of the core have left reset, and the source needs no further
signal to start. What each reset does to an access in flight is stated in
*Hillas engine interface*, section 8.4. In scan test ``test_mode`` is high,
which bypasses the synchronizers, so both resets then act directly on the flops
and must be held high during shift.


5. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to ``VSS``
inside the block. The grid is listed below, from the flow's grid scripts. The
pitch is between straps of one net, and each strap of the other net lies half a
pitch away.

=====  =================  ===========  =======  ========  ===================================
Level  Strap              Direction    Width    Pitch     Position
=====  =================  ===========  =======  ========  ===================================
Tile   Metal1 rails       east-west    0.44 um  7.56 um   On the row boundaries
Tile   Metal5 (pins)      north-south  2.2 um   57.6 um   First ``VDD`` 28.8 um from the west
                                                          edge
Top    Metal1 rails       east-west    0.44 um  7.56 um   On the row boundaries, ``VSS`` at
                                                          the south edge
Top    Metal5             east-west    2.0 um   12.0 um   Over the SRAMs, across their Metal4
                                                          supply pins
Top    TopMetal1          north-south  2.2 um   57.6 um   First ``VDD`` 48.96 um from the
                                                          west edge, on the tiles' Metal5
Top    TopMetal2          east-west    4.0 um   75.6 um   First ``VDD`` 37.8 um from the
                                                          south edge
=====  =================  ===========  =======  ========  ===================================

Over each tile the top's TopMetal1 straps lie on the tile's Metal5 supply pins
and join them along their whole length. The block is fed at the ends of its
TopMetal1 straps on the north and south edges and at the ends of its TopMetal2
straps on the east and west edges. Those are the supply pins listed in section
2.1. The top's sign-off configuration names every one of them as a power
source, one point 1 um (TopMetal1) or 2 um (TopMetal2) inside the die edge. The
list is generated from the routed grid by ``scripts/power_sources.tcl``, and
``make power-sources`` fails when the configuration no longer matches the
layout. The chip's grid must join the block at those points. The Metal1 rail ends are not
fed in the block's analysis.

The specification's 3 % static drop per rail is shared as 1.5 % in the tile,
fed at its Metal5 pins, and 1.5 % in the top, fed at its feed points with ideal
sources. The drops that both levels' sign-off found in run record *Eighth
clean sign-off run* (release 1.1) are listed below.

.. include:: integration_ir.rst

The chip's own drop from its supply to the block's feed points is not in these
figures and adds to them.


6. Routing over and beside the block
====================================

The top uses every metal layer of the kit inside its outline, cells and
signals on Metal1 to Metal5 and its grid on Metal5, TopMetal1 and TopMetal2.
Its abstract therefore obstructs every layer over the whole outline, and the
chip may route no wire over the block. The chip's straps join the block only at its feed
points. The figures below are from the top's abstract and GDS of run
record *Thirteenth sign-off run*, the layout of commit 30c9145.

.. include:: integration_abstract.rst

The layout reaches beyond the outline where the ends of the grid's straps and
rails and the cells at the edges stick out, and the abstract's obstructions
cover that margin. The chip must keep its own shapes out of it, except where
its straps join the feed points.

TopMetal2 lines wider than 5 um must keep 5 um of space where they run side by
side for more than 50 um (the kit's rule TM2.bR), in straps and rings too. The
block's TopMetal2 lines are no wider than the figure above, so the rule binds
only where a chip line wider than 5 um runs beside one of them. Such a chip line
must keep 5 um from the block's outermost TopMetal2 line. Along the north or
south edge it therefore keeps 5 um less the distance in the table from the
outline, and it may reach the outline where that distance is 5 um or more. The chip's straps that continue the block's TopMetal2 straps at the
east and west edges run end to end with them, not side by side. Sign-off does
not measure this rule, and ``scripts/check_tm2_spacing.py`` measures it on any
GDS, the chip's included.


7. Tie-offs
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

The top makes the tiles' own tie-offs. It ties each tile's ``tile_index`` to
its position, tile 0's ``west_in_*`` and ``chain_in_*`` and tile 5's
``east_in_*`` to 0. Each SRAM is tied inside its wrapper as listed below.

================  ========
SRAM pin          Tied to
================  ========
``A_DLY``         1
``A_BM``          all ones
``A_BIST_EN``     0
``A_BIST_CLK``    0
``A_BIST_MEN``    0
``A_BIST_WEN``    0
``A_BIST_REN``    0
``A_BIST_ADDR``   0
``A_BIST_DIN``    0
``A_BIST_BM``     0
================  ========

The SRAMs' BIST port is therefore out of the chip's reach. The calibration
SRAMs can be written and read through the register port, while the survivor
buffers are reached only by functional traffic.


8. Scan test
============

Every flip-flop of the block is on one of 16 chains, and no chain mixes clocks.
Chains 2t and 2t + 1 run through tile t, chains 12 to 14 through the top's
``clk`` flops and chain 15 through its ``cfg_clk`` flops. Every clock gate is a
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so every gate is open
during shift. The chains below are those that the scan flush traced on the
routed netlists of run record *Thirteenth sign-off run*, the layouts of
commit 30c9145.

.. include:: integration_scan.rst

The shift protocol follows mode ``shift``. ``test_mode`` and ``scan_en`` are
high, ``rst_n`` and ``cfg_rst_n`` are held high, and both clocks run at 25 MHz
(40 ns). A bit applied to ``scan_in[n]`` between rising edges enters the chain
at the next rising edge, and ``scan_out[n]`` shows, before each rising edge, the
bit that entered as many edges earlier as the chain has flops. Chain 15 shifts on
``cfg_clk`` and the others on ``clk``. The scan ports have 10 ns each way in
``shift`` (*Hillas engine specification*, section 12.2), and the functional
ports, which the tester holds, keep the same budget. Capture is timed by mode
``func``. ``make scan-flush`` simulates this shift through every chain of both
routed netlists.


9. Checks at chip level
=======================

The block's own sign-off covers its layout and timing from its pins inward.
The chip must check the following at its own level:

- Timing of every block port against the hand-off constraints of each corner
  and mode, with the chip's interface registers aligned to the reference
  arrivals of section 3.
- The reset lengths and order of section 4, with the clocks running.
- Its own static drop to the feed points of section 5, which adds to the
  block's.
- DRC at the block's boundary, including the margin of section 6 and the
  TopMetal2 spacing of its straps beside the block.
- Antennas on its wires into the block's pins, because the abstracts carry no
  antenna figures. Inside the block, each signal input pin has an
  ``sg13g2_antennanp`` diode on its net, placed beside the pin where the rows
  allow, and so does each standard-cell input that the pin's net drives
  (``flow/scripts/input_diodes.tcl``); the chip's check still has to count
  its own metal on each input against the gates behind the pin, with the
  diode's diffusion joined only from the layer that joins it.
- LVS with the netlists that carry supply pins, in which the SRAMs' supply
  pins are ``VDD!``, ``VDDARRAY!`` and ``VSS!``.
- That ``test_mode`` and ``scan_en`` are low in function and that every
  ``scan_in`` is driven.
- That the cell Liberty revision is the one that the block was timed with
  (section 1).
