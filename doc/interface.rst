=======================
Hillas engine interface
=======================

1. Ports of hillas_top
======================

``hillas_top`` has no parameters. Its ports are listed below by interface. A
port with a clock is sampled or driven on the rising edge of that clock.

=================  ===  =====  ===========  =====  ==================================
Port               Dir  Width  Clock        Edge   Description
=================  ===  =====  ===========  =====  ==================================
``clk``            in   1                   south  Core clock, 137.5 MHz.
``rst_n``          in   1                   south  Core reset, active low,
                                                   asynchronous.
``cfg_clk``        in   1                   west   Configuration clock, 50 MHz,
                                                   asynchronous to ``clk``.
``cfg_rst_n``      in   1                   west   Configuration reset, active low,
                                                   asynchronous.
``wave_tdata``     in   432    ``clk``      south  Sample of column col of the
                                                   current row in bits 12col + 11
                                                   to 12col.
``wave_tvalid``    in   1      ``clk``      south  A beat is offered.
``wave_tlast``     in   1      ``clk``      south  The beat is beat 640 of an event.
``wave_tready``    out  1      ``clk``      south  The block accepts a beat.
                                                   Registered.
``hillas_tdata``   out  256    ``clk``      east   Hillas record (section 4).
``hillas_tvalid``  out  1      ``clk``      east   A record is offered.
``hillas_tready``  in   1      ``clk``      east   The receiver takes the record.
``pix_tdata``      out  32     ``clk``      east   Survivor record or trailer
                                                   (section 3).
``pix_tvalid``     out  1      ``clk``      east   A word is offered.
``pix_tlast``      out  1      ``clk``      east   The word is an event's trailer.
``pix_tready``     in   1      ``clk``      east   The receiver takes the word.
``reg_req``        in   1      ``cfg_clk``  west   Four-phase request.
``reg_write``      in   1      ``cfg_clk``  west   1 for a write, 0 for a read.
                                                   Held with ``reg_req``.
``reg_addr``       in   12     ``cfg_clk``  west   Word address. Held with
                                                   ``reg_req``.
``reg_wdata``      in   32     ``cfg_clk``  west   Write data. Held with
                                                   ``reg_req``.
``reg_rdata``      out  32     ``cfg_clk``  west   Read data, valid while
                                                   ``reg_ack`` is high after a read.
``reg_ack``        out  1      ``cfg_clk``  west   Four-phase acknowledge.
                                                   Registered.
``scan_en``        in   1                   west   Scan shift enable, also the test
                                                   enable of every clock gate.
``test_mode``      in   1                   west   High in scan test. Bypasses the
                                                   reset synchronizers.
``scan_in``        in   16                  west   Chains 2t and 2t + 1 run through
                                                   tile t (t = 0 to 5), chains 12 to
                                                   14 through the top's ``clk``
                                                   flops, chain 15 through its
                                                   ``cfg_clk`` flops.
``scan_out``       out  16                  west   Chain outputs, tied low in the
                                                   RTL and driven once the flow
                                                   stitches the chains.
=================  ===  =====  ===========  =====  ==================================

In function ``scan_en`` and ``test_mode`` must be low. The timing budgets of
these ports are given in *Hillas engine specification*, section 12.2. The
values of ``hillas_tdata``, ``pix_tdata``, ``pix_tlast`` and ``reg_rdata``
outside a transfer are not specified.


2. Waveform input
=================

An event is 640 beats, 40 rows of 16. Beat b of row r carries sample b (0 to
15) of each of the 36 pixels of row r. Stripe s (0 to 5) is columns 6s to
6s + 5, which is ``wave_tdata[72s+71:72s]``. ``wave_tlast`` marks beat 640.

At six lanes the block accepts up to one beat a cycle. At three lanes it accepts
at most one beat of an event every two cycles, and ``wave_tready`` is low in the
cycle after each such beat. Beats discarded after a missing ``wave_tlast``
(section 9) can be accepted in consecutive cycles. ``wave_tready`` is low in
the cases below, and otherwise high:

* before the first beat of an event, while three events are admitted and not
  yet taken on ``hillas_*``, or while the output buffer half of the event has
  not been read out (its trailer has not been taken on ``pix_*``). It rises
  within 3 cycles after the transfer that frees admission,
* before beat 0 of a row, while a tile lacks room for its survivors,
* in the cycle right after an early ``wave_tlast``, and while that event is
  padded (section 9),
* while ``rst_n`` is low and on the first 5 ``clk`` edges after it rises, 6
  when the reset synchronizer's first stage misses the first edge. In test
  mode the synchronizers are bypassed and this rule is not given.

With ``hillas_tready`` and ``pix_tready`` held high, neither the admission rule
nor the row rule ever holds the input, for any image, and an event takes exactly
640 cycles at six lanes and 1,280 at three. The collector's queues are sized
for this by a search of dense pairs of images (*Hillas engine specification*,
section 3.3), not by a proof over all images.


3. Survivor pixel stream
========================

Every admitted event gives one packet on ``pix_*``. The packet holds the event's
stored survivor records in raster order (ascending pixel index), then one
trailer word with ``pix_tlast`` high. An event with no survivors gives the
trailer alone. Packets leave in event order, and the n-th packet belongs to the
same event as the n-th Hillas record. The survivors of row r leave only after
row r + 2 is complete. At most 255 survivor records are stored for an event.
Later survivors count in the moments but are not sent.

The survivor record is laid out as below.

=======  ===========  ======================================================
Bits     Field        Content
=======  ===========  ======================================================
15:0     charge       q of the pixel
26:16    pixel        pixel index 36r + col
30:27    time         peak time t (0 to 12)
31       core         the pixel is a core pixel
=======  ===========  ======================================================

The trailer is laid out as below.

=======  ===============  ==================================================
Bits     Field            Content
=======  ===============  ==================================================
7:0      stored           survivor records stored (0 to 255)
8        overflow         more than 255 survivors
9        early_tlast      ``wave_tlast`` came before beat 640
10       missing_tlast    ``wave_tlast`` was missing on beat 640
15:11    0
31:16    event            event number, 0 for the first event after a core
                          reset, wrapping at 2^16
=======  ===============  ==================================================


4. Hillas record stream
=======================

Every admitted event gives one record on ``hillas_*``, in event order. Pixel
pitches are the distance between column centres. Angles are counted from the
camera's x axis (east) towards y (rows). The record is laid out as below, and
every field is computed as *Hillas engine specification*, section 4, defines.

=========  ================  ==============================================
Bits       Field             Format
=========  ================  ==============================================
31:0       size              Sq, exact (below 2^27)
47:32      cog_x             UQ8.8 pixel pitches
63:48      cog_y             UQ8.8 pixel pitches
79:64      length            UQ8.8 pixel pitches
95:80      width             UQ8.8 pixel pitches
111:96     psi               orientation, signed, LSB pi/2^15 rad, range
                             (-2^14, 2^14]
127:112    alpha             unsigned, LSB pi/2^15 rad, range [0, 2^14]
143:128    event             event number
151:144    stored            survivor records stored (0 to 255)
152        empty             Sq = 0
153        axis_undefined    zero vector for the axis, set whenever empty is
154        alpha_undefined   zero vector towards the centre, or axis undefined
155        overflow          more than 255 survivors
156        early_tlast       as in the trailer
157        missing_tlast     as in the trailer
255:158    0
=========  ================  ==============================================

When no earlier record is waiting, an event's record is offered on
``hillas_*`` 604 ``clk`` cycles after the edge that accepts its last beat or
issues its last padding beat (605 at three lanes), for every input.


5. Register port
================

The register port is a four-phase request and acknowledge handshake synchronous
to ``cfg_clk``, and one access is in progress at a time. An access runs as
below.

1. The user sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` is high.
2. The block performs the access in the core and raises ``reg_ack``. After a
   read ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The user drops ``reg_req``.
4. The block drops ``reg_ack``. The user may raise the next request in any
   later cycle.

The block captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` on ``reg_req``
only while it is idle and the core's acknowledge, as seen through its
synchronizer, is low. The latency includes two synchronizers each way and, for
a calibration word, the wait for a cycle that the feeder leaves free. It is
listed below in ``cfg_clk`` cycles.

============================  ========  ===================
Access                        Register  Calibration word
============================  ========  ===================
``reg_req`` to ``reg_ack``    up to 6   up to 10
Whole four-phase access       11        up to 15
============================  ========  ===================


6. Registers
============

The address is a 12-bit word address and the data is 32 bits wide. The
registers are listed below. The reset values are those after a core reset.

====================  ==========  ======  ======  =================================
Address               Name        Access  Reset   Bits
====================  ==========  ======  ======  =================================
0x000                 CAPABILITY  RO              [3:0] LANES, [7:4] tiles (6),
                                                  [19:8] words an event's buffer
                                                  half holds, trailer included
                                                  (256), other bits 0.
0x001                 STATUS      RW1C    0       [0] framing_error, [1] overflow,
                                                  both sticky. Writing 1 clears a
                                                  bit. overflow is set before the
                                                  trailer of an event with more
                                                  than 255 survivors is offered
                                                  on ``pix_*``.
0x002                 RECORDS     RO      0       [15:0] Hillas records taken on
                                                  ``hillas_*`` since the core
                                                  reset, wrapping.
0x010                 PICTURE     RW      600     [15:0] picture threshold, a
                                                  charge.
0x011                 BOUNDARY    RW      300     [15:0] boundary threshold, a
                                                  charge.
0x012                 NEIGHBORS   RW      2       [2:0] minimum count of coinciding
                                                  bright neighbours. 7 is never
                                                  met.
0x013                 WINDOW      RW      4       [3:0] time window in samples. 12
                                                  to 15 accept every pair.
0x014                 CENTER_X    RW      4544    [15:0] camera centre x, UQ8.8
                                                  pixel pitches (17.75).
0x015                 CENTER_Y    RW      4323    [15:0] camera centre y, UQ8.8
                                                  pixel pitches (19.5 rows with
                                                  the solve's constant for
                                                  sqrt(3)/2).
0x400 + 0x100s + a    CAL(s, a)   RW      kept    Word a (0 to 255) of the
                                                  calibration SRAM of stripe s
                                                  (0 to 5). All 32 bits are
                                                  stored.
====================  ==========  ======  ======  =================================

The calibration word of row r and stripe column c is at a = 6r + c. It holds the
pedestal in bits 11:0, the gain (UQ4.8) in bits 23:12 and the enable in bit 24.
Bits of a RW register outside its field are not stored and read 0. An
unmapped address reads 0, ignores a write and is acknowledged as usual.


7. Requests that meet
=====================

The cases below are the ones in which two requests can meet on one address or
resource. Where the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Register access to a calibration SRAM in a cycle that the feeder uses
     - The feeder goes first. The access waits for a free cycle, at most 6
       cycles while rows stream.
   * - Write of word 6r + c during an event, against the feeder's read of it
       when beat c of row r is accepted
     - The feeder reads the word no later than 2 cycles after the beat is
       accepted. A write acknowledged before that beat is accepted is seen by
       the event. A write requested after it is first seen by the next event.
       Otherwise the order is free. No event ever sees a mixed word.
   * - Write of PICTURE, BOUNDARY, NEIGHBORS or WINDOW, against the first beat
       of an event
     - A write acknowledged before the first beat is accepted is used by that
       event. A write requested after it is used from the next event on.
       Otherwise the order is free. Every tile uses the same values for every
       row of an event.
   * - Write of CENTER_X or CENTER_Y, against the solve taking an event's sums
     - A write acknowledged before the event's last beat is accepted is used
       for that event. A write requested after the event's record is offered
       on ``hillas_*`` is not. Otherwise the order is free.
   * - STATUS write of 1 to a bit, in the cycle in which that bit is set
     - The set wins and the bit stays set.
   * - Read of STATUS or RECORDS while it changes
     - The value before or after the change. The order is free.
   * - Write of the survivor buffers, against a read for ``pix_*``
     - The write goes first. The read takes the next free cycle. An event
       never reads the half that is being written.


8. Resets
=========

Each reset is asserted asynchronously, and each part is released on its own
clock. No port accepts a transfer while the logic behind it is in reset.

8.1 Core reset alone
--------------------

While ``rst_n`` is low, the tiles, feeders, framer, collector, output buffer
pointers, solve and register file are in reset, and ``cfg_clk`` logic keeps
running. ``wave_tready``, ``hillas_tvalid`` and ``pix_tvalid`` are low.
``hillas_tready`` and ``pix_tready`` are ignored. Events in flight are lost. An
event cut by the reset may have sent a part of its survivor records, in order,
but never its trailer or its record. A record that was offered on ``hillas_*``
is withdrawn. The registers of section 6 take
their reset values, and STATUS and RECORDS clear. The calibration SRAMs keep
their contents. The event number and the beat count restart with the first beat
accepted after the reset. ``wave_tready`` rises no earlier than the cycle after
both parts of the core have left reset.

8.2 Configuration reset alone
-----------------------------

While ``cfg_rst_n`` is low, ``reg_ack`` is low and no request is accepted. The
core keeps running, and its registers and calibration words are unchanged
except by an access in flight (section 8.4).

8.3 Minimum lengths
-------------------

The minimum length of each reset is listed below. Each clock must run while its
reset is low. Both resets may be asserted together, in any order.

===============  ============================  ==============================
Reset            Minimum low time              It clears
===============  ============================  ==============================
``rst_n``        8 ``clk`` cycles              both core reset nets (the
                                               logic needs 3 cycles)
``cfg_rst_n``    4 ``cfg_clk`` cycles          the configuration side's
                                               request and ``reg_ack`` (the
                                               logic needs 1 cycle)
===============  ============================  ==============================

These lengths are derived in *Hillas engine specification*, section 7.3.

8.4 Access in flight at a reset
-------------------------------

A register access is in flight from the cycle in which ``reg_req`` rises to the
cycle in which ``reg_ack`` falls. The outcome of a reset in any cycle of that
time is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The access completes and is acknowledged. An acknowledge raised before
       the reset is kept through it, so the access can complete with data
       read before the reset. If ``reg_req`` is still high when the core
       leaves reset, the core performs the access again on the same address
       and data, without reloading the read data. A write can therefore be
       performed twice. The register file returns to its reset values, so a
       register written by the access holds its reset value or the written
       value afterwards, and either is correct. A read returns the value from
       before the reset or the value after it. A calibration word holds its
       old or its new value at all times, and its new value once ``reg_ack``
       has risen.
   * - ``cfg_rst_n`` alone
     - The core performs the access completely or not at all. A request that
       the reset withdraws during an access is finished in the core but not
       acknowledged. This is the only case in which an acknowledge is lost.
       The register or word then holds its old or its new value, and the user
       repeats the access after the reset. Its outcome is settled before any
       access requested after the reset is performed.
   * - both
     - The access is performed completely or not at all, and its
       acknowledge may be lost. A register then holds its reset value or the
       written value, and a calibration word its old or its new value.

8.5 After a reset
-----------------

A ``reg_req`` that is high when ``cfg_rst_n`` rises, or is raised in the first
cycle after, is a new request. It is accepted once the configuration side has
left reset and the core's acknowledge is seen low, and it is performed and
acknowledged within the figures of section 5 plus 2 ``cfg_clk`` cycles,
counted from the later of ``cfg_rst_n`` rising and ``reg_req`` rising.
A request raised during or right after a core reset is performed once the core
has left reset. A beat offered in the first cycle after ``rst_n`` has risen is
accepted once ``wave_tready`` rises, and counts as beat 1 of an event.


9. Framing errors
=================

The block counts accepted beats from the first beat of an event and checks
``wave_tlast`` against beat 640. Every admitted event gives exactly one Hillas
record and one packet. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Case
     - Behaviour
     - Records
   * - ``wave_tlast`` on beat 640
     - Normal event.
     - One record and one packet, no flag.
   * - ``wave_tlast`` on beat k, 1 <= k <= 639
     - Beat k is accepted. ``wave_tready`` then stays low while the block pads
       the event with 640 - k beats of disabled pixels. Rows 0 to
       floor(k/16) - 1 are processed normally, and every pixel of a later row
       is disabled. STATUS.framing_error is set.
     - One record and one packet with early_tlast.
   * - No ``wave_tlast`` on beat 640
     - The event ends normally. The following beats are accepted and
       discarded up to and including the next beat with ``wave_tlast``, and the
       beat after it begins the next event. STATUS.framing_error is set.
     - One record and one packet with missing_tlast. The discarded beats give
       none.
   * - Core reset during an event
     - The event is lost. Counting restarts at the first beat accepted after
       the reset, so a source that is part way through an event gives an
       early ``wave_tlast`` for its remainder.
     - None for the lost event, then one record and one packet with
       early_tlast for the remainder.

A short event of k beats keeps ``wave_tready`` low for (640 - k) x 6/LANES
cycles after beat k, and one more at three lanes, while it is padded. Following events are framed correctly in every case.
An example is a core reset at beat 301 of an event. The source's ``wave_tlast``
then arrives on the block's beat 340 (row 21, beat 4), rows 0 to 20 of the
remainder are processed, and the next event is normal.


10. Ports of hillas_tile
========================

``hillas_tile`` has no parameters and takes ``LANES`` from the shared
definitions. Every input goes straight into a register at its pin, and every
output comes straight from a register at its pin, except ``chain_out_*``, which
is the chain add behind the ``chain_in`` register. The ports are listed below
with their edges. All are synchronous to ``clk`` except ``clk``, ``rst_n`` and
the scan ports.

=====================  ===  ==========  ====  ===================================
Port                   Dir  Width       Edge  Description
=====================  ===  ==========  ====  ===================================
``clk``                in   1           S     Core clock, at the middle of the
                                              edge.
``rst_n``              in   1           S     ``core_rst_n`` from the top,
                                              asserted asynchronously, released
                                              on ``clk``.
``tile_index``         in   3           S     Tied by the top to the tile's
                                              position, 0 to 5 from the west.
``feed_valid``         in   1           S     One slot of LANES samples in this
                                              cycle.
``feed_sample``        in   12 x LANES  S     Sample of pixel slot x LANES + lane
                                              in bits 12 lane + 11 to 12 lane.
``feed_beat``          in   4           S     Sample index, 0 to 15.
``feed_row``           in   6           S     Row, 0 to 39.
``feed_pad``           in   1           S     Padding beat. Every pixel of the
                                              slot is disabled for this row.
``feed_cal_valid``     in   1           S     A calibration word in this cycle.
``feed_cal_column``    in   3           S     Stripe column of the word, 0 to 5,
                                              for the current row.
``feed_cal_word``      in   25          S     [11:0] pedestal, [23:12] gain,
                                              [24] enable.
``thr_picture``        in   16          S     Picture threshold of the event.
``thr_boundary``       in   16          S     Boundary threshold of the event.
``thr_neighbors``      in   3           S     Neighbour count of the event.
``thr_window``         in   4           S     Time window of the event.
``surv_valid``         out  1           S     A transfer to the collector, using
                                              one credit.
``surv_end``           out  1           S     1 for a row-end marker
                                              (``surv_data[5:0]`` is the row,
                                              other bits 0), 0 for a survivor
                                              record in the format of section 3.
``surv_data``          out  32          S     Record or marker.
``surv_credit``        in   1           S     Each cycle high returns one credit.
``surv_room``          out  1           S     The survivor queue can take every
                                              record and marker of the rows
                                              already received, plus one row.
``scan_en``            in   1           S     Test enable of the clock gates.
``scan_in``            in   2           S     The tile's two chains.
``scan_out``           out  2           S     Tied low in the RTL.
``west_in_*``          in   1, 4, 1     W     ``west_in_bright``,
                                              ``west_in_time``, ``west_in_core``
                                              from the west neighbour's column 5.
``west_out_*``         out  1, 4, 1     W     The same fields of this tile's
                                              column 0.
``east_in_*``          in   1, 4, 1     E     The same fields of the east
                                              neighbour's column 0.
``east_out_*``         out  1, 4, 1     E     The same fields of this tile's
                                              column 5.
``chain_in_*``         in   1, 3, 44    W     ``chain_in_valid``,
                                              ``chain_in_index``,
                                              ``chain_in_sum`` from the west.
``chain_out_*``        out  1, 3, 44    E     The same fields with this tile's
                                              sum added.
=====================  ===  ==========  ====  ===================================

10.1 Feed
---------

At six lanes ``feed_valid`` is high once for each accepted beat. At three lanes
each beat arrives as two consecutive valid cycles, slot 0 with pixels 0 to 2 and
slot 1 with pixels 3 to 5, and the tile counts slots itself, slot 0 first.
Calibration word c of row r arrives 3 cycles after ``feed_valid`` of beat c of
row r (the limit is 4). It always arrives after beat 15 of row r - 1 and before
beat 15 of row r has been processed. A word at the pins in the cycle of the
row's last slot, or earlier, belongs to that row, and a later word to the next
row. Every tile receives identical framing in the same cycle. A row is complete
after its last slot of beat 15, and an event after row 39. The ``thr_*`` values
change only at the first beat of an event. The tile takes them when row 0,
beat 0, slot 0 is at its pins and keeps them for all of that event's rows.

10.2 Survivors
--------------

For each row the tile sends the row's survivor records in column order, then
the row's end marker, each only while it holds a credit. The tile holds 4
credits after reset, and its survivor queue holds 42 entries. The pixel index in a record is the camera's global index.

10.3 Halo and chain
-------------------

The halo exchange and the chain run on a fixed schedule relative to the end of
each row, identical in every tile, so the halo ports carry no valid bit. The
cycle of each halo word and chain word is given in *Hillas engine
specification*, sections 2.1 and 2.3. The chain carries Sq, Su, Sv, Suu, Svv and Suv with indices 0 to 5, one
a cycle with ``chain_*_valid`` high. Tile 0 starts it from zero when its own
event ends and ignores its ``chain_in_*`` pins. The top ties tile 0's
``west_in_*`` and ``chain_in_*`` and tile 5's ``east_in_*`` to 0. Outside its
six chain cycles a tile drives ``chain_out_valid``, ``chain_out_index`` and
``chain_out_sum`` low. The halo outputs are registers, so each holds its word
from the cycle it is loaded until the next load.
