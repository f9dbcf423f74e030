===========================
Hillas engine design review
===========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Findings R1 to R11 come from the design review and
S1 to S4 from a second review of the plan, and each was fixed in the plan.
A1 to A12 concern the area revision, F2 to F6 release 1.0.2's layouts and C1
release 1.1's RTL; the later tables of this section hold them.
The table below gives each failing case, its severity, the fix, the state of
the design as built, and the test or run that covers it.

The tests are runs of the top-level testbench: ``test=workload``,
``test=traffic`` with seeds 1 and 2, ``test=registers`` with seed 1 and
``test=resets`` with seed 1. All five pass on the RTL (run record *Top-level
bench on the integrated RTL*), so a finding marked "passes" is shown met by
that run. The tile's sign-off adds ``test=tile_ports``, which drives a
stand-alone tile at its own ports. A run marked planned has not been made. Figures from placement rest
on ideal clocks and come from the run record *First placement of the tile and
the top*.

.. list-table::
   :header-rows: 1
   :widths: 5 21 7 22 25 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - As built
     - Covered by
   * - R1
     - Flat field at six lanes. The cut releases 2.25 records a cycle against
       one write a cycle, so the event takes about 780 cycles.
     - high
     - Collector two records wide, both buffers written as a pair with each
       event in its own half, records past the cap dropped where they arise.
     - Built as fixed. Own-tile queue depths 8 to 33 by stage (A12), the full state
       registered in every stage.
     - ``test=workload``, flat-field and large-shower events at 640 cycles an
       event (passes).
   * - R2
     - ``hillas_tready`` low for 3,000 cycles with ``pix_tready`` high. The
       fourth event's sums arrive on a chain that cannot wait.
     - high
     - An event's first beat is admitted only while the events not yet taken
       are fewer than the record slots (three, see S1).
     - Built as fixed in the framer.
     - ``test=traffic`` seeds 1 and 2, backpressure on ``hillas_*``, on
       ``pix_*`` and on both (passes).
   * - R3
     - Rows 37 to 39 are decided together behind a one-wide collector, so
       records are lost or the cuts stall and lockstep breaks.
     - medium
     - A survivor queue of at least 18 records a tile drained by credits, and
       the input withheld at a row boundary while a tile lacks room.
     - Built as fixed, with a queue of 42 entries.
     - ``test=workload`` and ``test=traffic`` seeds 1 and 2, dense last rows
       with and without ``pix_tready`` backpressure (passes).
   * - R4
     - The top was sized at 16 um2 a cell. At 20 um2 its cells and SRAMs fill
       57 % of the planned area against 52 %.
     - high
     - 20 um2 a placed cell at both levels, the outline taken again from the
       first placed design.
     - Still misses the plan's sizes. The design is 1.9 times (tile) and 3.6
       times (top) the planned cell count, so the outline was derived again
       from the placed area: tile 901.44 x 979.02 um, die 5,609.76 x
       1,432.62 um (a strip of 120 rows, derived again from the placement of
       the clean sign-off run). On the release layouts placed utilization
       is 58.7 % (tile) and 51.9 % (top's own area), and after the tree and
       repairs the routed tile holds 64.7 %. The outline of release 1.1
       and the strip of 131 rows for the deeper collector queues were
       derived the same way; the latter places at 51.8 % (*Eleventh
       sign-off run*, release 1.2).
     - Floorplan check on each placed level (passes) and sign-off's placement
       group (passes at both levels), in *Fifth clean sign-off run*.
   * - R5
     - The combinational chain add behind ``chain_in`` folds into a setup arc,
       giving about 180 ps more slack than flat timing on five hops.
     - high
     - Registered tile boundary with the add driving ``chain_out`` as a delay
       arc. Views without derates or clock driving cell, a corner a session.
     - Built as fixed. The views also carry early clock-to-output arcs and
       setup and hold tables over input and clock slew, because a single
       late arc hid up to 4.0 ns of chain hold.
     - ``make flat-timing`` on the release layouts in *Fifth clean sign-off
       run*: 7,224 paths at both corners within 100 ps, worst -0.055 ns
       (passes). Earlier layouts gave -0.068 ns (*Clean sign-off run*) and
       -0.089 ns (*Routed ECO at both levels*). Before the early arcs 3,346
       paths were over, up to 4.0 ns on chain hold.
   * - R6
     - Tiles 2 and 3 part at the trunk root. At the fast corner OCV costs
       about 115 ps against the 55 ps budgeted for crossing hold.
     - medium
     - The crossing hold budget carries 10 % of trunk and tile insertion at
       each corner plus the tap mismatch (165 ps fast, 301 ps slow).
     - The tile's constraints carry the budgets as minimum input delays, one
       corner at a time, and hold is repaired inside the tile against them.
       The built trunk is longer than estimated, so crossing hold is also
       judged on the real trees.
     - Flat timing of every tile crossing at the fast and slow corners, and
       the top's sign-off. On the routed top of *Third clean sign-off run*
       the worst flat hold slack on a halo or chain input is +0.362 ns at
       the fast corner and +1.032 ns at the slow corner (+0.069 ns and
       +0.429 ns before the budgets, in earlier runs), on any tile input
       +0.191 ns fast, and the top's sign-off hold +0.010 ns (passes).
   * - R7
     - Sign-off feeds the top's grid only at the TopMetal2 ends, and the strip
       drops about 25 mV (2.1 %) against its 1.5 % share.
     - medium
     - The top's configuration names the TopMetal1 and TopMetal2 ends as
       sources, and the straps are sized for 1.5 %.
     - Sources named as fixed.
     - Sign-off's ir at both levels and ``make ir-sum`` in *Fifth clean
       sign-off run*: tile 0.055 %, top 0.283 % on VDD and 0.297 % on VSS,
       sum 0.338 % on VDD and 0.352 % on VSS (passes).
   * - R8
     - A tile pitch of 682 um is 1,420.83 tracks and a strip of 262 um is not
       a whole number of rows, so pins fall off the top's tracks.
     - medium
     - Tile pitch a whole number of tracks and strap pitches, tile and strip
       heights whole numbers of 3.78 um rows.
     - Built as fixed. Pitch 921.60 um (1,920 tracks, 16 strap pitches),
       tile 259 rows, strip 120 rows.
     - The floorplan check's pin checks (pass) and the top's routing:
       no router violation, and the kit's M5.b errors of the first routed
       top (signal vias beside the grid's via pads) were met by routing
       obstructions. The top's drc on the layout of *Routed ECO at both
       levels* was clean. On the release layouts it passes on the kit's
       main rules (*Fifth clean sign-off run*, *Eighth clean sign-off
       run*) and with the
       extra rules (``make drc-extra`` on the release 1.0 GDS, *Third clean
       sign-off run*, and on the release 1.1 GDS, *Eighth clean sign-off
       run*, section *Extra DRC rules*).
   * - R9
     - An asynchronous reset during a register access writes a value that
       was never sent, or moves SRAM enables in their hold window.
     - medium
     - Port address, data and write registers without reset, the core acting
       on its own copy, SRAM enables cleared synchronously.
     - Built as fixed. The calibration bus is decoded from the core side's
       synchronously cleared registers.
     - ``test=resets`` seed 1 and ``test=registers`` seed 1, each reset in
       each cycle of an access (passes).
   * - R10
     - No survivor gives 0/0, one survivor a zero CORDIC vector, two equal
       neighbours a negative width squared.
     - medium
     - Exact integer central moments and discriminant, width squared clamped
       at zero, every field defined.
     - Built as fixed. The clamp never acts for image moments.
     - ``test=workload``, degenerate-moment events (passes).
   * - R11
     - A core reset at beat 301 puts the source's ``wave_tlast`` on beat 340,
       and no later event can be framed.
     - medium
     - Early ``wave_tlast`` pads the event, a missing one ends it and discards
       through the next one, and both flag the record.
     - Built as fixed.
     - ``test=resets`` seed 1, framing errors and a core reset in mid-event
       (passes).
   * - S1
     - ``hillas_tready`` low with events A to D. Counting the tiles as a slot
       lets D in, and D's sums overwrite C's.
     - high
     - Only storage after the chain counts as a slot. That is the sums
       register, the solve holding its result and the record register.
     - Built as fixed.
     - ``test=traffic`` seeds 1 and 2, long ``hillas_tready`` backpressure
       (passes).
   * - S2
     - An asynchronous core reset drops the accept term mid-cycle while an
       SRAM's address, data and enables load, and a corrupted word is written.
     - medium
     - Feeders, SRAM control and the port's core side use a reset that asserts
       and releases on clock edges (two flops without reset).
     - Built as fixed.
     - ``test=resets`` seed 1, core reset in each cycle of a calibration
       write (passes).
   * - S3
     - A core-only reset loses the acknowledge while the user waits, and the
       register port hangs.
     - medium
     - Level-sensitive core side. A request still high after the reset is
       performed again and acknowledged. Only ``cfg_rst_n`` may lose one.
     - Built with the acknowledge held through a core reset and the access
       repeated after release. A write overlapping the reset leaves its
       register at the reset or the written value.
     - ``test=resets`` seed 1, core reset in each cycle of an access
       (passes).
   * - S4
     - The port budgets do not say which clock arrival they count from.
     - medium
     - Every budget counts from the mean arrival at the block's port
       registers, and the integration notes state it for each port group.
     - Built as fixed in the constraints of both levels.
     - Sign-off's port-budget and clocks checks in *Fifth clean sign-off
       run*: port skew 0.235 ns in the tile (at most 0.3) and 0.267 ns at
       the top (at most 0.5), both pass.

Findings D1 to D15 came up in the design work, after the reviews. They are
given in the table below with the fix and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 30 33

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's own logic holds 60,470 placed cells against a ceiling of
       32,000. The collector stages (about 1,100 flops each) and the results
       block (2,256 flops) hold most of its flops.
     - high
     - None yet. The miss stands with its figure.
     - First placement (run, fails).
   * - D2
     - The tile's halo budgets add up to 7.0 ns (2.5 in, 4.5 out), 0.10 ns
       short of the 7.10 ns that two registered ends need.
     - medium
     - None in the budgets. The crossing is timed in the top on the tile's
       views.
     - The top's sign-off times every crossing on the tile's views and
       passes setup at +0.077 ns (*Fifth clean sign-off run*). Flat timing
       of the crossings passes at both corners. The worst flat setup slack
       on a tile pin was +0.224 ns at the slow corner on the layout of *Top
       on the closed tile*, and it was not recorded for the release
       layouts.
   * - D3
     - Hold at the top's SRAM ``A_DIN`` pins, which need about 0.83 ns at the
       fast corner: -0.520 ns with ideal clocks.
     - medium
     - Hold repair after the clock tree.
     - Top clock trunk (run, hold +0.040 ns after the tree, +0.047 ns at
       global route).
   * - D4
     - Setup on routed parasitics. The routed tile missed by 1.630 ns at
       sign-off on the survivor queue's read select, and the top by 0.902 ns
       at global route on the solve's step decode and on ``pix_tready``.
     - high
     - The queue reads through a one-hot select into a prefetched head
       register. The solve decodes its controls a step ahead, and the output
       buffer's ready drives only precomputed selects. The flow scales wire
       capacitance as sign-off extracts it and repairs in rounds on fresh
       extraction. A routed ECO moves a chain input gate to its register and
       sizes weak drivers on the last failing paths.
     - Sign-off: tile +0.015 ns (was -0.056 ns), top +0.075 ns (was
       -0.136 ns on four SRAM read endpoints), both pass (run record *Routed
       ECO at both levels*). On the release layouts tile +0.112 ns and top
       +0.077 ns (*Fifth clean sign-off run*).
   * - D5
     - The tile's mutant draw: 25 of 30 caught (83.3 %) against 85 %. The five
       survivors change nothing that the top-level bench can see.
     - medium
     - Bench cases for a second burst at the other cycle parity and a
       halo-end event, and a test ``tile_ports`` that drives a stand-alone
       tile at its own ports against a model of the specification: padding
       on beat 0 alone, calibration words early in both banks, credits held
       back, chain inputs driven with noise while tile 0's chain outputs
       must stay idle, halo outputs checked in every cycle, neighbour flags
       only in their schedule cycles. The survivors left are equivalent
       (section 2).
     - Tile sign-off of *Clean sign-off run*: 28 of 30 (93.3 %) and 20 of
       20 in control (pass). Draws with seeds 2 and 3: 30 of 30 and 28 of
       30.
   * - D6
     - The tile and top clock skew. The tile's queue entries arrived up to
       0.42 ns after the mean, and the tile's skew was 0.58 ns against 0.5.
       Over the whole block the skew was 0.842 ns against 0.8, the latest
       being gated branches of ``u_results.sum_slot``.
     - medium
     - Queue gates at their registers with rebuilt branches, gated branches
       balanced on global-route parasitics, stray registers moved to leaves.
       At the top the balance now judges each gated branch against the
       whole block (SRAM clock pins and the tiles' own earliest and latest
       flops), moves a late gate only within 300 um and by at most 0.4 ns,
       and pads early branches. The strip balance reads the tile's mean
       insertion from its clock pin (1.205 ns), not from a figure that held
       the clock driver (1.403 ns).
     - Tile skew 0.413 ns and port skew 0.235 ns at sign-off (pass, *Fifth
       clean sign-off run*). The top's block estimate at global route went
       from 1.251 to 0.728 ns in *Clean sign-off run* (0.788 ns routed) and
       from 1.095 to 0.641 ns in *Second clean sign-off run*, whose routed
       block skew is 0.765 ns at
       the slow corner and 0.359 ns at the fast corner (``make
       clock-latency``, passes); in *Third clean sign-off run* and *Fifth
       clean sign-off run* 0.663 ns at the slow corner and 0.324 ns at the
       fast corner (passes).
   * - D7
     - With the hold budgets in the tile's constraints, the chain inputs
       need about 0.1 ns of delay at the fast corner, and their 0.95 ns
       inside could not hold the delay cells that hold repair chose (up to
       0.7 ns at the slow corner): -0.698 ns, then -0.047 ns at sign-off.
     - high
     - 0.5 ns of the chain's budget moved from ``chain_out_*`` (0.84 ns of
       slack) to ``chain_in_*``, and hold repair at the tile takes only the
       shortest delay cell and buffers at every stage.
     - Tile sign-off of *Clean sign-off run* with the fix: setup
       +0.112 ns, hold +0.052 ns (pass).
   * - D8
     - The strip of 120 rows: with half of Metal3 the first global route
       overflowed 39,184 times and detoured strip nets over the tiles, and
       placement at a density of 0.58 once diverged to six times the
       wirelength.
     - high
     - The strip's Metal3 keeps 85 % (62 overflows), placement stays at
       0.62 (0.64 since the collector's deeper own queues, on which 0.62
       diverged), and the placement stage stops on a diverged placement. The west
       end and the SRAM gaps stay sparsely used. Module regions in data-flow
       order were tried in three variants (run record *Module regions for
       the top's strip*): the one that placed spread the strip as planned
       but lost 2.5 ns of setup and gave 4,893 global-route overflows
       against 8, so the placement stays unguided.
     - *Clean sign-off run*: placed utilization 51.9 % of the top's own
       area (``make check-floorplan``, passes), detailed route to zero
       violations.
   * - D9
     - The top's GDS stream added the tile's cells to the top's cells of
       the same name: 57 cells held every shape twice, and the top's router
       vias got the tile's larger Metal5 enclosure of a via of the same
       name.
     - medium
     - The tile is merged through a copy whose own cells carry the prefix
       ``hillas_tile_`` and whose standard cells are left to the kit's.
     - Hand-off GDS check without merged cells, and an XOR of the old and
       new top GDS that differs only by the removed enclosure pieces on
       Metal5. On the routed 120-row top of *Clean sign-off run*, streamed
       this way, sign-off lvs passed and drc found no error in any part.
       On the release 1.0.2 GDS of *Fifth clean sign-off run* lvs and drc
       (the kit's main rules) pass.

   * - D10
     - The top's sign-off configuration kept the power sources of the
       133-row die, so its ir group stopped with ``power.sources: ['TopMetal1',
       48.96, 1480.76] lies on no wire of VDD`` on the 120-row strip.
     - medium
     - The feed points are generated from the routed grid
       (``scripts/power_sources.tcl``), one at every supply pin end, and
       ``make power-sources`` fails when the configuration differs from the
       layout (its failing case is the old list).
     - ``signoff run --only ir,drc`` on the routed 120-row top of *Clean
       sign-off run*: ir 0.28 % on VDD and 0.30 % on VSS (pass).

   * - D11
     - The final stage's clock fanout split counted antenna diodes as loads.
       Two diodes from the route stage took the survivor SRAMs' clock net
       to 9 loads, and the split put a 0.32 ns buffer ahead of both SRAM
       clocks: the top's sign-off missed setup by 0.180 ns on their reads.
     - high
     - The split leaves antenna diodes out of its count, as the kit's limit
       and sign-off do.
     - *Second clean sign-off run* (the miss, -0.180 ns). *Third clean
       sign-off run*, with the fix: no split buffer, the final stage ends
       at -0.043 ns setup and +0.033 ns hold in the flow (was -0.356 and
       +0.016 ns), and the top's sign-off slack group passes at +0.077 ns
       setup and +0.010 ns hold.
   * - D12
     - Two own checks misjudged in ``make signoff``: the IR sum ran beside
       the top's sign-off and read its report before it existed, and the
       flat timing failing case asked for its miss in hold, while only the
       late arc is slowed.
     - low
     - The IR sum runs after the top's sign-off, and the failing case looks
       for the miss in setup or hold.
     - *Third clean sign-off run*: the flat timing failing case finds the
       slowed arc (-0.491 ns in setup at the fast corner) and fails as it
       should; the IR sum ran after the top's sign-off on both reports
       (VDD 0.338 %, VSS 0.352 %, pass).
   * - D13
     - The kit's extra DRC rules took about two hours of the top's sign-off
       in one single-threaded part, so a clean run did not fit in a
       session.
     - medium
     - The top's sign-off configuration sets them aside (``[decks]
       extra_rules = false``), as the top's release does, and ``make
       drc-extra`` runs them into a folder of its own, outside ``make
       signoff``; its failing case is a run whose extra parts wrote no
       marker database.
     - On the layout of the same final stage and ECO run on the second
       clean run's routed database, the drc group with the extra rules
       passed in 6,890 s. On the third clean run's top GDS (release 1.0)
       ``make drc-extra`` passed in 7,831 s. It was not run on the GDS of
       the fourth and fifth clean runs (releases 1.0.1 and 1.0.2), whose
       layout is the same but for 30 net names in the fifth. On the release
       1.1 top GDS (*Eighth clean sign-off run*, section *Extra DRC
       rules*) it passed in 9,091 s at signoff's default job count.
   * - D14
     - The global router's incremental runs in the final stage write their
       congestion report under an unreadable file name in the project's
       root, so the hand-off manifest counts the tree as modified.
     - low
     - The incremental global routes take no congestion report (commit
       125db9c); the file held the router's overflow list of one net, not
       design data.
     - Seen in the second and third clean runs; *Fourth clean sign-off
       run* wrote no such file, and both hand-off manifests name a clean
       tree.
   * - D15
     - The top's synthesized netlist names the results of one inlined
       function of the collector stage after the source file's absolute
       path, so 30 net names of the routed netlist, DEF, SPEF and GDS
       depend on the checkout, and every GDS stream carries its date; the
       hand-off checksums of one commit differ between builds.
     - low
     - The checkout path is taken out of both levels' synthesized
       netlists and the GDS dates are set to zero (commit 200ec88);
       ``make handoff`` fails when a hand-off file names the checkout,
       and its failing cases and ``make repro-bad`` show the three
       scripts failing on bad inputs.
     - *Fifth clean sign-off run*: no hand-off file names the checkout;
       the tile's GDS equals the fourth clean run's with its dates set to
       zero, byte for byte; the top's DEF equals the fourth run's with the
       30 names mapped. The new flow's tile placement differs from the
       old flow's in two flop orientations (gone in the final DEF). The
       run's SPEF dates and SDC headers still changed per build. With
       commit 152598b (hand-off only) the tile's 16 hand-off files of two
       builds are identical. A rebuild of commit 69c3d80 on a second
       machine matched the release 1.0.2 manifests in the GDS, LEF and
       netlists of both levels and the tile's Liberty views (run record
       *Releases*), and the top's SPEF and SDC files of two builds of one
       commit were not compared.

Findings A1 to A12 concern the area revision of the plan (the stored record
forms of section 3.5, the survivor test's kept coincidences of section 4.3
and the two-step moment products of section 4.4 of the specification). A1 to
A11 come from a review of the revised plan by a reviewer who had no part in
it and read only the requirements, the specification and the interface. A12
came up in the collector work. The tests named are the unit benches in
``tb/unit`` and the top-level bench, which passed unchanged on the revised
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 30 33

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A link beat that ends row 10 also carries the first record of row 11.
       With the row taken from the count of row ends, that record is written
       as a pixel of row 10, out of raster order.
     - medium
     - The plan states that a beat never carries records of two rows. The
       stage's sequencer sends a record pair only once the entry after it is
       known, so the row end rides on the beat with the row's last records.
     - ``run_collector.sh`` (flat field and eight random seeds) and the
       top-level bench, which check every pixel index on ``pix_tdata``.
   * - A2
     - Event A overflows half 0, event B fills its last rows, event C follows
       in half 0. If the full state of half 0 cleared only when C's first
       record is written, stage 0 would drop C's records.
     - medium
     - The plan states when a half's full state clears: at the trailer
       write of its event, which follows that event's last record in every
       stage. The output buffer was already built so.
     - ``run_collector.sh``, test ``halves``: A is a flat field, B has rows
       33 to 39 full and C the first 254 pixels; C's 254 records and trailer
       are complete without the overflow flag (passes). With the full state
       kept past the trailer write in a scratch copy of the RTL, C lost
       every record and the test failed.
   * - A3
     - A survivor with q = 65,535 in the last slot of row 39 carries out of
       the low half of Suu. A resolve strobe common to all sums would come
       before that carry.
     - medium
     - Each accumulator resolves its own carry two cycles after its own last
       addend, as built; the plan says so.
     - ``run_tile.sh`` at six and three lanes checks that no carry is pending
       and no addend arrives in the last two cycles before each chain read
       (smallest gaps 2, 3, 4, 3, 4 and 5 cycles for Sq to Suv). Its test
       ``carry`` puts q = 65,535 in the last column of row 39 in every tile
       with a carry out of the low half of all six sums at that addend, and
       every chain sum is exact (passes at six and three lanes).
   * - A4
     - Two 27-bit records with count, end, dropped and last make 59 bits,
       not 58.
     - low
     - The table gives 58 bits in the west FIFOs and 59 on the link
       registers, which keep the last flag. The output buffer's FIFO holds
       69-bit beats of two formed 32-bit records.
     - The RTL's widths (``hillas_collector_stage.v``, ``hillas_outbuf.v``).
   * - A5
     - The savings figures counted 43 queue entries and left the own queues
       out of the top's saving.
     - low
     - Corrected to 42 entries and the head register (344 flops a tile) and
       752 + about 300 flops in the top.
     - *Area by unit*: 346 flops fewer in the tile's and 1,123 in the top's
       flow synthesis.
   * - A6
     - The ``surv_data`` pin register still holds the full word, so counting
       it as saved is wrong.
     - low
     - The plan names the 25-bit head register ahead of the 33-bit pin
       registers.
     - ``hillas_survivor_queue.v``.
   * - A7
     - How a stage gets the stripe column is not stated, and a stage's row
       count on its output side cannot give the row of its input.
     - low
     - The stripe column is the pixel index modulo 6 at the stage's input;
       the stages keep no row count, and only the output buffer counts rows.
     - ``run_collector.sh`` and the top-level bench; the modulo logic was
       compared with all 1,440 pixel indices.
   * - A8
     - Read as written, section 2.3 adds the own sum in cycle 47 + k + i,
       after the clear of cycle 51 + k for Suv.
     - low
     - Section 2.3 states that the own sum is registered on the same edge as
       ``chain_in``.
     - The chain words of the top-level bench's ``tile_ports`` test and
       every event of the top's runs.
   * - A9
     - Section 10 still gives 33 registers for each queue entry's gate.
     - low
     - Corrected to 25.
     - Specification, section 10.
   * - A10
     - The product bounds used < where the maximum is reached, and "almost
       twice the partial products" holds for rows, not bits.
     - low
     - Bounds with <=, and 431 against 576 partial-product bits.
     - Specification, section 4.4.
   * - A11
     - Stage 0 has no west input; a stage that waited for a west row end
       would never send.
     - low
     - The plan states that stage 0 treats the west part of each row as
       ended; the RTL fixes it by the stage's index.
     - Every run of the collector and top-level benches.
   * - A12
     - Event A has five survivors in each stripe in rows 32 to 39, event B
       follows with rows 0 to 6 full. Five records of a stripe take three
       beats like six, so a row of 30 records costs stage 5 18 beats, as a
       full row does, and eight of them fit under the cap. The backlog carries
       into event B, a tile's survivor queue fills and ``wave_tready`` is
       withheld at a row boundary: 641 cycles for B, and up to 655 for pairs
       whose B is a flat field, on the RTL of releases 1.0.2 and 1.1.
     - medium
     - Own queues of stages 0 to 5 deepened from 8, 10, 16, 18, 20 and 22 to
       8, 20, 24, 29, 29 and 33 entries: the most each held over a search of
       248 dense pairs with 48-entry queues, plus one (specification, section
       3.3). The search covers one family of images and is not a proof over
       all of them.
     - ``run_top_smoke.sh``: test ``stall`` and test ``pairs`` (18 pairs,
       among them each stage's worst of the search) run every event at 640
       cycles; on the previous RTL ``stall`` fails (641) and ``pairs`` fails in
       14 events (up to 655). ``run_pairs_search.sh`` gives the search's
       figures. The deeper queues needed a strip of 131 rows (specification,
       section 9.1); that layout passed sign-off at both levels in one
       clean ``make signoff``, *Eleventh sign-off run* (release 1.2).

Findings F2 to F6 come from the review of release 1.0.2's layouts and are
to be settled in release 1.1's. Their runs are *Area by unit* (the trial
build), *Sixth clean sign-off run*, *Seventh clean sign-off run* and
*Eighth clean sign-off run*, which signs release 1.1 off. Each row says what
has been measured and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 30 33

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F2
     - The strip's clock tree came out 0.44 ns longer in one clean run of
       release 1.0 than in another, cause not found.
     - medium
     - Cause found in the 1.1 layouts: the tree builder's buffers are
       legalized far from their loads where its branch points fall on
       tiles, SRAMs or crowded rows (1.3 to 1.5 mm for one level-7 buffer of
       the sixth clean run, whose 40 registers came 4.30 ns after the root
       at global route). Commit 9de6f31 moves a tree buffer whose loads'
       centre lies over 1 mm away to that centre before the balance (a
       300 um limit, commit 1832bac, moved 60 buffers and left the top
       unroutable).
     - *Seventh clean sign-off run*: the two level-7 buffers moved; strip
       2.975 to 3.741 ns at global route (the sixth run 2.935 to 4.301 ns),
       and the project's clock check on the final layout passes at 2.765 to
       3.384 ns, skew 0.618 ns slow, 0.416 ns fast (release 1.0.2: 3.514 to
       4.178 ns, 0.663 ns). *Eighth clean sign-off run* (release 1.1)
       built the same tree and reads the same figures, and its top is
       signed off.
   * - F3
     - The top's hold margin was +0.010 ns at an SRAM data pin.
     - medium
     - The SRAM clocks stay one buffer ahead of their wrappers' registers,
       and hold repair keeps its margins (0.05, 0.04 and 0.02 ns).
     - *Sixth clean sign-off run*, section *SRAM pins' hold* (trial:
       +0.043 ns fast, +0.118 ns slow, own timing); *Seventh clean sign-off
       run*, section *SRAM pins' hold*: worst SRAM pin +0.033 ns fast
       (``A_ADDR[2]`` of ``u_sram_out_0``) and +0.080 ns slow (``A_DIN[16]``
       of ``u_sram_cal_1``), own timing one corner at a time; sign-off hold
       over all endpoints +0.020 ns fast, +0.080 ns slow. *Eighth clean
       sign-off run* (release 1.1), section *SRAM pins' hold*: ``make
       sram-pins`` on its layout, all 344 timed SRAM pins, worst +0.033 ns
       fast (``A_ADDR[2]`` of ``u_sram_out_0``) and +0.080 ns slow
       (``A_DIN[16]`` of ``u_sram_cal_1``); sign-off hold over all
       endpoints +0.019 ns fast, +0.080 ns slow.
   * - F4
     - The strip's west end and SRAM gaps are sparsely used.
     - low
     - None; the smaller strip is shown beside release 1.0.2's.
     - *Area by unit*, section *Strip density*: pictures at placement, and
       density figures of release 1.0.2's placement and release 1.1's
       placement and final layout (``scripts/strip_density.tcl``).
   * - F6
     - A clean run took 6 h 51 min on a slower machine, 2 h 45 min of it in
       the top's final stage.
     - medium
     - Measured: each detailed route call at the top costs 10 to 23 min
       at eight threads whatever it changes. Commit 9de6f31 reroutes only
       the nets of cells that an antenna repair added or moved (in the
       route stage and the final stage's antenna rounds, where a whole-die
       route after the detailed placement had stopped on an OpenROAD
       error) and runs the top's detailed routes at twelve threads.
     - *Seventh clean sign-off run*, section *Wall time*: the clean run
       took 4 h 35 min (route 63 min, final stage 49 min, routed ECO 37
       min; the sixth run's route 106 min). Open: each router call still
       spends 3 to 4 min on pin access and track assignment over the whole
       die.

Finding C1 came up in a directed test of release 1.1's RTL. C1 and A12 are
mended in the RTL that follows release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A write is accepted, ``cfg_rst_n`` falls within the next ``cfg_clk``
       cycle, and the user presents another write during the reset
       (interface, section 8.5). The port's accept term ignored the reset,
       so the held address, data and write fields reloaded from the pins at
       each ``cfg_clk`` edge of the reset, and the core, whose synchronizer
       had already taken the first request, performed the second one: a
       calibration word read back the data of a request never accepted.
     - high
     - Accept needs the synchronized configuration reset high, so the held
       fields keep the last accepted request through the reset. The
       crossing waiver of the held fields says so.
     - ``run_regport.sh``: the user presents a write of its own at the
       moment it withdraws under a configuration reset, and no read may
       return its data. Four seeds fail on release 1.1's RTL and pass on the
       mended one.

2. Surviving mutants
====================

The sign-off command draws 30 mutants of each level and 20 more in the
control logic, and a survivor gets a better bench case where some port can
see it. The survivors of the draws listed below were each traced through the
RTL against the specification. Where no port of the level's bench can see
the change, the mutant is equivalent there and is listed with the reason.
The tile's draw of the clean sign-off run and the draws with seeds 2 and 3
were run on the bench with the extended ``tile_ports`` test.

.. list-table::
   :header-rows: 1
   :widths: 9 36 43 12

   * - Mutant
     - Change
     - Reason
     - State
   * - tile 9
     - ``u_chain.link_index`` idles at 1 instead of 0.
     - Tile 0's chain outputs must be low outside its six chain cycles. The
       ``tile_ports`` test drives the chain inputs with noise and checks the
       idle outputs.
     - caught
   * - tile 20
     - Bit 3 of ``rows_open + 1`` stuck at 0 in the queue's reservation.
     - The bit matters only with seven or more rows open. A row is decided
       at cycle 20 of row r + 2 and rows take at least 16 cycles, so at most
       five rows are open (specification, section 3.3), and every bench run
       stayed at five.
     - equivalent
   * - tile 29
     - Queue entry 30 is never reset.
     - An entry is read only once the count is at least 2, by which time it
       has been written since reset, and the read masks it otherwise.
     - equivalent
   * - top 6
     - Feeder 5's ``access_open`` is never set.
     - The feeder then repeats the same SRAM access in free cycles until
       ``cal_valid`` drops. The first access is in the same cycle, and a
       repeated identical read or write changes no port.
     - equivalent
   * - top 12
     - Tile 5's ``square_uu`` loads in every cycle.
     - It reaches the sums only with its valid bit, when it holds the value
       of the valid cycle.
     - equivalent
   * - top 14
     - Tile 5's ``best_index`` of lane 2 is never reset.
     - It is written at beat 3 of every row and read only at the row's end.
     - equivalent
   * - top 31
     - Tile 1's ``west_out_time[2]`` clears when no charge is written.
     - The neighbour samples the pin in cycle 13, before the bit clears. At
       the top no port sees it. The tile-level form is caught by the
       ``tile_ports`` test, which now checks the halo outputs in every cycle.
     - equivalent at the top
   * - top control 101
     - Bank 1's column-0 entry also loads bank 0's words.
     - The top's feeder delivers word c exactly 3 cycles after beat c, so the
       next row's word 0 loads after column 0 is read. The tile-level form is
       caught by early calibration words in both banks.
     - equivalent at the top
   * - top control 102
     - Collector 3 drops a west row end's dropped bit.
     - A drop further west means the half was already full, so the stage's
       own records of that row are counted lost and set the overflow flag
       anyway. Trailer, record and status are unchanged.
     - equivalent
   * - top control 103
     - Tile 4's ``record_data`` loads in every cycle.
     - It is used only with ``record_valid`` or ``record_survivor``, both low
       in those cycles.
     - equivalent
   * - top control 104
     - The solve's ``STEP_AXIS_Y`` match stuck at 0 (64 digits instead of
       22).
     - Digits 0 to 21 are ready in the same cycles and the CORDIC reads only
       ``product[84:0]``. The extra digits are overwritten before any read.
     - equivalent
   * - top control 109
     - The framer's ``beat_index`` loads in every cycle.
     - At six lanes every user reads it only with ``beat_valid`` or three
       cycles after a calibration read, when it holds the same value. It
       would show at three lanes, which no bench runs.
     - equivalent at six lanes

The draws of the revised RTL (stored record forms, kept coincidences and
two-step products) caught 28 of 30 and 20 of 20 in the tile, with tile 20
and tile 29 surviving as above, and 27 of 30 and 16 of 20 in the top. The
top's survivors are the kinds listed above under other numbers: all 6
(top 6), all 12 (top 14), all 31 (top 31), control 100 (top control 101),
control 101 (top control 102), control 102 (top control 104) and control 107
(top control 109). Top 12 and top control 103 name registers that the
revision removed (``square_uu``) or no longer draws.

The top's draw on the RTL with the mends of C1 and A12 (``make ci`` in a
fresh clone of commit 4820b32) caught 26 of 30 and 16 of 20, with 4
survivors in the 30 and 1 in the 20 of control. Four carry the numbers and changes of
release 1.1's draw above: all 6 (top 6), all 12 (top 14), all 31 (top 31)
and control 100 (top control 101). All 17 is new: ``u_regport_core``'s
request copy loads in every cycle instead of when an access starts. The
top-level bench does not see it. The register port's unit bench
(``run_regport.sh``, seeds 1 and 2) fails on it with "cal bus changed while
valid", because a request accepted after a configuration reset then changes
the bus of the withdrawn access still in flight. The top-level bench files
are locked, so no top-level test was added for it.

The top's bench cannot see a tile's idle or hold values at the tile's own
ports, so top mutants of those kinds stay equivalent at the top and are
covered at the tile. No bench runs three lanes, and tiles 1 to 5 are tested
at their own ports only through the top.
