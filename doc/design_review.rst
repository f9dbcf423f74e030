===========================
Hillas engine design review
===========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Findings R1 to R11 come from the design review and
S1 to S4 from a second review of the plan. Each finding was fixed in the plan.
Runs marked planned are not yet written. R5, R6 and R7 can only be shown on a
routed design, so they are covered by runs of the next stage of work. The table
below gives each failing case, its severity, the fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flat field at six lanes. The cut releases 2.25 records a cycle against
       one write a cycle, so the event takes about 780 cycles.
     - high
     - Collector two records wide, both buffers written as a pair with each
       event in its own half, records past the cap dropped where they arise.
     - Workload run with flat-field and large-shower events at 640 cycles an
       event (planned).
   * - R2
     - ``hillas_tready`` low for 3,000 cycles with ``pix_tready`` high. The
       fourth event's sums arrive on a chain that cannot wait.
     - high
     - An event's first beat is admitted only while the events not yet taken
       are fewer than the record slots (three, see S1).
     - Backpressure runs on ``hillas_*``, on ``pix_*`` and on both, checking
       every record, survivor and pairing (planned).
   * - R3
     - Rows 37 to 39 are decided together behind a one-wide collector, so
       records are lost or the cuts stall and lockstep breaks.
     - medium
     - A survivor queue of at least 18 records a tile drained by credits, and
       the input withheld at a row boundary while a tile lacks room.
     - Back-to-back events with dense last rows, with and without
       ``pix_tready`` backpressure (planned).
   * - R4
     - The top was sized at 16 um2 a cell. At 20 um2 its cells and SRAMs fill
       57 % of the planned area against 52 %.
     - high
     - 20 um2 a placed cell at both levels, the outline recomputed (4,227.36 x
       1,062.18 um) and taken again from the first placed design.
     - The utilization script on the placed tile and top (planned).
   * - R5
     - The combinational chain add behind ``chain_in`` folds into a setup arc,
       giving about 180 ps more slack than flat timing on five hops.
     - high
     - Registered tile boundary with the add driving ``chain_out`` as a delay
       arc. Views without derates or clock driving cell, a corner a session.
     - Flat timing on every tile-port path at every corner within 100 ps, a
       run of the next stage.
   * - R6
     - Tiles 2 and 3 part at the trunk root. At the fast corner OCV costs
       about 115 ps against the 55 ps budgeted for crossing hold.
     - medium
     - The crossing hold budget carries 10 % of trunk and tile insertion at
       each corner plus the tap mismatch (165 ps fast, 301 ps slow).
     - Hold on every crossing at both corners, in the top's sign-off and in
       flat timing, a run of the next stage.
   * - R7
     - Sign-off feeds the top's grid only at the TopMetal2 ends, and the strip
       drops about 25 mV (2.1 %) against its 1.5 % share.
     - medium
     - The top's configuration names the TopMetal1 and TopMetal2 ends as
       sources, and the straps are sized for 1.5 %.
     - IR drop at both levels with the planned feed points, and their sum, a
       run of the next stage.
   * - R8
     - A tile pitch of 682 um is 1,420.83 tracks and a strip of 262 um is not
       a whole number of rows, so pins fall off the top's tracks.
     - medium
     - Tile pitch 691.20 um (1,440 tracks, eight strap pitches), tile and
       strip heights whole numbers of 3.78 um rows.
     - The floorplan script's pin-track check and a clean detailed route at
       the top (planned).
   * - R9
     - An asynchronous reset during a register access writes a value that
       was never sent, or moves SRAM enables in their hold window.
     - medium
     - Port address, data and write registers without reset, the core acting
       on its own copy, SRAM enables cleared synchronously.
     - Each reset alone in each cycle of an access, checking old-or-new values
       (planned).
   * - R10
     - No survivor gives 0/0, one survivor a zero CORDIC vector, two equal
       neighbours a negative width squared.
     - medium
     - Exact integer central moments and discriminant, width squared clamped
       at zero, every field defined.
     - Degenerate-moment events (planned).
   * - R11
     - A core reset at beat 301 puts the source's ``wave_tlast`` on beat 340,
       and no later event can be framed.
     - medium
     - Early ``wave_tlast`` pads the event, a missing one ends it and discards
       through the next one, and both flag the record.
     - Framing runs, checking the record count and the later events
       (planned).
   * - S1
     - ``hillas_tready`` low with events A to D. Counting the tiles as a slot
       lets D in, and D's sums overwrite C's.
     - high
     - Only storage after the chain counts as a slot. That is the sums
       register, the solve holding its result and the record register.
     - Long ``hillas_tready`` backpressure run checking every record
       (planned).
   * - S2
     - An asynchronous core reset drops the accept term mid-cycle while an
       SRAM's address, data and enables load, and a corrupted word is written.
     - medium
     - Feeders, SRAM control and the port's core side use a reset that asserts
       and releases on clock edges (two flops without reset).
     - Core reset in each cycle of a calibration write, checking old-or-new
       words (planned).
   * - S3
     - A core-only reset loses the acknowledge while the user waits, and the
       register port hangs.
     - medium
     - Level-sensitive core side. A request still high after the reset is
       performed again and acknowledged. Only ``cfg_rst_n`` may lose one.
     - Core reset in each cycle of an access, checking that every access
       completes (planned).
   * - S4
     - The port budgets do not say which clock arrival they count from.
     - medium
     - Every budget counts from the mean arrival at the block's port
       registers, and the integration notes state it for each port group.
     - Sign-off's port-budget and clocks checks.
