===========================
Hillas engine specification
===========================

1. Design
=========

The Hillas engine cleans the image of one Cherenkov camera and reduces it to
Hillas parameters. The camera has 1,440 pixels on a hexagonal lattice of 36
columns by 40 rows. The engine is built in IHP SG13G2 for a core clock of
137.5 MHz, in two levels. The hardened tile ``hillas_tile`` serves one stripe of
six camera columns and is placed six times. The top ``hillas_top`` contains the
input registers and feeders, the eight SRAMs, the survivor collector, the
register port and the solve.

An event is 40 rows of 16 beats. Each beat of ``wave_tdata`` carries one 12-bit
sample of each of the 36 pixels of a row. Each tile has ``LANES`` pixel lanes,
set to 6 in the shared definitions, with 3 as the fall-back after trial
synthesis. A lane serves whole pixels, so 4 and 5 lanes would take as long as 3
and are not offered. A row takes 96/LANES cycles, so an event takes 640 cycles
at six lanes and 1,280 at three. Every stage after the input, the solve
included, keeps that rate with back-to-back events.

The main figures of the engine are listed below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Core clock ``clk``             137.5 MHz (7.2727 ns)
Configuration clock            50 MHz (20 ns), asynchronous to ``clk``
Scan shift clock               25 MHz (40 ns) on both clocks
Pixels                         1,440 (36 columns by 40 rows)
Beats an event                 640 (40 rows of 16)
Lanes per tile                 6 (3 after trial synthesis)
Cycles an event                640 at six lanes, 1,280 at three
Input stream                   432-bit AXI4-Stream
Hillas record stream           256-bit AXI4-Stream
Survivor stream                32-bit AXI4-Stream
SRAMs                          eight of 256 x 32 bits
Planned placed cells           15,000 a tile, 16,000 in the top's own logic
Chain latency                  7 cycles (limit 8, section 12.4)
=============================  ==========================================

The ports, registers and stream formats are defined in *Hillas engine
interface*. This document defines how the engine produces them.


2. Data flow and pipeline
=========================

Data runs from the south edge up into the tiles and back down to the east end
of the strip. The stages are listed below in the order of the data.

===============  ==============  ============================================
Stage            Level           Function
===============  ==============  ============================================
Input register   top, 6 copies   Captures its stripe's 72 bits of
                                 ``wave_tdata`` beside the pins. Each copy has
                                 its own accept term, so no enable runs along
                                 the strip.
Framer           top             Decides acceptance, counts beats, rows and
                                 events, pads short events, samples the cut
                                 values and applies admission (section 3).
Feeder           top, 6 copies   Reads the stripe's six calibration words of a
                                 row from its SRAM and passes samples and
                                 calibration to its tile.
Window           tile, LANES     Keeps the running four-sample sum of each
                                 pixel and the first index of its largest sum.
Charge           tile            Subtracts four pedestals, scales by the gain,
                                 rounds and saturates, with a pipelined
                                 multiplier.
Line buffer      tile            Holds charge, time and flags of the rows that
                                 the cut needs, with the neighbours' edge
                                 columns.
Cut              tile            Core test, then survivor test, two rows behind
                                 the newest row.
Survivor queue   tile            Holds the records of the rows in flight, so
                                 that cut, moments and chain never wait.
                                 Drained by credits from the collector.
Moments          tile            Six 44-bit sums of survivors, with pipelined
                                 multipliers and split accumulators.
Chain            tile to top     One 44-bit sum and its index a cycle, six
                                 cycles an event, added tile by tile.
Collector        top, 6 stages   West-to-east pipeline, two records wide, that
                                 appends each tile's survivors of a row, so
                                 records leave in raster order.
Output buffers   top, east end   Two SRAMs written as a pair, each event in its
                                 own half, read out on ``pix_*``.
Solve            top, east end   Computes the Hillas record from the six sums
                                 with one divider, one square root and one
                                 CORDIC unit, and presents it on ``hillas_*``.
===============  ==============  ============================================

2.1 Lockstep
------------

All tiles advance in lockstep. Their framing comes from the feeders, which share
one accept decision, and no stage after the feeders ever waits. The edge-column
exchange and the chain therefore run on a fixed schedule relative to the end of
each row, identical in every tile, and carry no valid bits on the halo. The
cycle of each tile stage relative to the last beat of a row is given by the
tile's RTL and is entered here once the RTL exists.

2.2 Edge-column exchange
------------------------

The cut of column 0 needs column 5 of the western neighbour, and the cut of
column 5 needs column 0 of the eastern neighbour. Each tile sends the bright
flag and peak time of its edge columns as each row is charged, and their core
flags as each row's core test is done, through ``west_out_*`` and
``east_out_*``. Both sides of every crossing are registered at the pins, so one
crossing costs one cycle. The top ties the west inputs of tile 0 and the east inputs of tile 5 to
zero, which makes the camera's outer columns see disabled neighbours.

2.3 Moment chain
----------------

Tile 0 starts the chain from zero when its own event ends, loading its
``chain_in`` register from its sequencer. The chain sends Sq, Su, Sv, Suu, Svv
and Suv with indices 0 to 5, one a cycle. Tile k registers ``chain_in_*`` at its
pins and adds its own sum of the same index between that register and
``chain_out_*``. Each tile holds the finished event's moments until its part of
the chain has passed, which takes 12 cycles. The next event's first survivors
come no earlier than 48 cycles after its first beat, because row 0 is decided
once row 2 has been charged. The top registers ``chain_out_*`` of tile 5 in the
east column and then loads the six sums into the sums register.


3. Flow control and admission
=============================

Flow control acts only at the input, and only through the framer. Two rules
decide whether a beat is accepted:

* The first beat of an event is accepted only while fewer than three events are
  admitted and not yet taken on ``hillas_*``, and only when the half of the
  output buffers that the event will use has been read out on ``pix_*``.
* Within an event, the input is withheld at a row boundary (before beat 0 of a
  row) while the ``surv_room`` of any tile is low.

3.1 Record slots
----------------

A finished event needs storage after the chain until its record is taken. That
storage is the sums register, the solve (which holds its finished result until
the record register is free) and the record register, three slots in all. The
tiles are not a slot, because they cannot hold a finished event once the next
one streams in. With ``hillas_tready`` held low, events A, B and C fill the
record register, the solve and the sums register, and event D is not admitted
until A is taken. Four slots would let D in, and D's sums would overwrite C's.

3.2 Output buffer halves
------------------------

Event n writes half n mod 2 of both output SRAMs (addresses 128h to 128h + 127).
The framer sets a half busy at admission and clears it when the trailer of the
event in that half has been taken on ``pix_*``. Each half holds 255 survivor
records and one trailer, so an event never waits for room inside its own half.

3.3 Survivor queues and the collector
-------------------------------------

Rows 38 and 39 are decided without further input, together with row 37, within
a few cycles of the last beat. The survivor queue of each tile therefore holds
at least three rows of six records with their row-end markers, which is 21
entries. The tile starts with 4 collector credits after reset. The queue depth
and the depth of each collector stage are given by the RTL and are entered here
once it exists. ``surv_room`` is high while the queue can take every record and
marker of the rows already received plus one more row.

The collector drains two records a cycle. A row in which all 36 pixels survive
brings 36 records in 16 cycles against 32 drained, so the backlog grows by at
most 4 records a full row. At most seven full rows fit under the 255-record cap,
so the backlog stays under 28 records in all. Records past the
cap are dropped where they arise (section 3.4). With both result streams ready,
neither admission rule ever stalls the input, for any image up to a flat field,
and an event takes exactly 640 cycles at six lanes. The workload run of the
testbench measures this.

3.4 Survivor overflow
---------------------

An event stores at most 255 survivor records plus its trailer. Survivors past
the cap still count in the moments. The east end sends its full state west to
every collector stage through a pipeline of fixed latency. From then on each
stage drops the event's later records where they arise, and records already in
flight are dropped at the east end. The record and the trailer flag the
overflow.


4. Arithmetic
=============

Every rule in this section is bit-exact. The reference model and the RTL agree
on every bit of every record.

4.1 Lattice
-----------

Pixel (r, col), with row r from 0 to 39 and column col = 6s + c from 0 to 35,
has lattice coordinates u = 2 col + (r mod 2) and v = r. Odd rows are shifted
half a pitch east. The six neighbours of each pixel are listed below.

==========  ==============================================================
Row         Neighbours of (r, col)
==========  ==============================================================
even r      (r, col-1), (r, col+1), (r-1, col-1), (r-1, col), (r+1, col-1),
            (r+1, col)
odd r       (r, col-1), (r, col+1), (r-1, col), (r-1, col+1), (r+1, col),
            (r+1, col+1)
==========  ==============================================================

A neighbour outside the camera (col < 0, col > 35, r < 0 or r > 39) counts as
disabled.

4.2 Charge and peak time
------------------------

A pixel has samples x0 to x15 (12-bit unsigned). The window sums are
W(j) = x(j) + x(j+1) + x(j+2) + x(j+3) for j = 0 to 12. The peak time t is the
smallest j with the largest W(j). With the 12-bit pedestal p and the 12-bit gain
g (UQ4.8), S = W(t) - 4p is signed and the charge is

    q = min(65535, (max(S, 0) x g + 128) >> 8)

A disabled pixel (enable bit 0, or any padding beat in its row) has q = 0 and
t = 0 and is never bright or core.

4.3 Cut
-------

The cut uses the event's values of PICTURE (P), BOUNDARY (B), NEIGHBORS (M) and
WINDOW (T), and N(p) is the neighbour set of pixel p:

* bright(p) holds when p is enabled and q(p) >= B.
* coincide(a, b) holds when a and b are bright and abs(t(a) - t(b)) <= T.
* core(p) holds when p is enabled, q(p) >= P, and at least M neighbours n in
  N(p) give coincide(p, n).
* survive(p) holds when core(p) holds, or some n in N(p) has core(n) and
  coincide(p, n).

The survivor test needs core flags on both sides, so row r is decided once row
r+2 has been charged. Rows 38 and 39 are decided without further input. The
tile keeps each event's cut values for all of that event's rows.

4.4 Moments
-----------

The tiles sum over survivors, as exact unsigned 44-bit integers,
Sq = sum q, Su = sum q u, Sv = sum q v, Suu = sum q u^2, Svv = sum q v^2 and
Suv = sum q u v. The reachable maxima are Sq < 2^27 and every other sum < 2^40.
Each accumulator is split into two halves with a registered carry, resolved at
the end of the event.

4.5 Solve functions
-------------------

The solve works on exact integers with the functions below.

==================  ==========================================================
Function            Definition
==================  ==========================================================
rne_div(a, b)       For a >= 0 and b > 0, q = floor(a/b) and r = a - qb. The
                    result is q + 1 if 2r > b, or if 2r = b and q is odd, and
                    q otherwise.
rne_shift(x, s)     For signed x and s >= 0, q = floor(x / 2^s) (arithmetic
                    shift) and r = x - q 2^s. The result is q + 1 if
                    2r > 2^s, or if 2r = 2^s and q is odd, and q otherwise.
                    rne_shift(x, 0) = x.
rne_sqrt(n)         For n >= 0, f = floor(sqrt(n)). The result is f + 1 if
                    n - f^2 > f, and f otherwise. No tie can occur.
K3                  113512, which is round(sqrt(3) x 2^16).
==================  ==========================================================

4.6 Solve steps
---------------

If Sq = 0, every numeric field of the record is 0 and the flags empty,
axis_undefined and alpha_undefined are set. Otherwise the solve takes the steps
below, in which every quantity is an exact integer.

1. cog_x = rne_div(Su x 2^7, Sq) and cog_y = rne_div(Sv x K3, Sq x 2^9).
2. Cuu = Sq Suu - Su^2, Cvv = Sq Svv - Sv^2 and Cuv = Sq Suv - Su Sv. Cuu and
   Cvv are never negative. Cuv is signed.
3. D = (Cuu - 3 Cvv)^2 + 12 Cuv^2 and R = rne_sqrt(D).
4. Lp = Cuu + 3 Cvv + R and Lm = max(0, Cuu + 3 Cvv - R).
5. length = rne_sqrt(rne_div(Lp x 2^13, Sq^2)) and
   width = rne_sqrt(rne_div(Lm x 2^13, Sq^2)).
6. X = (Cuu - 3 Cvv) x 2^16 and Y = 2 x K3 x Cuv. If X = Y = 0, psi = 0 and
   axis_undefined is set. Otherwise z = cordic(X, Y) and psi = rne_shift(z, 5).
   If psi > 2^14, 2^15 is subtracted, and if psi <= -2^14, 2^15 is added.
7. dx = cog_x - CENTER_X and dy = cog_y - CENTER_Y (signed). If axis_undefined
   is set, or dx = dy = 0, alpha = 0 and alpha_undefined is set. Otherwise
   theta = rne_shift(cordic(dx, dy), 4), a = (theta - psi) mod 2^15 in the range
   0 to 2^15 - 1, and alpha = a if a <= 2^14, else 2^15 - a.

The constant sqrt(3) enters the widths only as the exact factor 3, because the
discriminant is formed in lattice units. Lm is clamped at zero, so two equal
neighbours in adjacent rows give a width of exactly 0.

4.7 CORDIC
----------

The function cordic(X, Y), for (X, Y) not (0, 0), returns the angle of the
vector in units of pi/2^19, signed and without wrap. It takes the steps below.

1. Normalize. With n the bit length of max(abs(X), abs(Y)) and s = n - 24,
   X and Y are replaced by rne_shift(X, s) and rne_shift(Y, s) if s > 0, and
   are multiplied exactly by 2^-s if s < 0.
2. Pre-rotate. If X < 0 and Y >= 0, (x, y, z) = (Y, -X, 2^18). If X < 0 and
   Y < 0, (x, y, z) = (-Y, X, -2^18). Otherwise (x, y, z) = (X, Y, 0).
3. Iterate for i = 0 to 15. With dx = rne_shift(y, i) and dy = rne_shift(x, i)
   taken from the values before the step, if y >= 0 then x += dx, y -= dy and
   z += T[i], else x -= dx, y += dy and z -= T[i].

The angle table holds T[i] = round(atan(2^-i) x 2^19 / pi), as listed below.

====  =======  ====  =====  ====  =====  ====  =====
i     T[i]     i     T[i]   i     T[i]   i     T[i]
====  =======  ====  =====  ====  =====  ====  =====
0     131072   4     10417  8     652    12    41
1     77376    5     5213   9     326    13    20
2     40884    6     2607   10    163    14    10
3     20753    7     1304   11    81     15    5
====  =======  ====  =====  ====  =====  ====  =====

4.8 Degenerate events
---------------------

The record is defined for every set of moments. The cases below follow from
sections 4.6 and 4.7 and are tested as directed events.

====================================  ========================================
Event                                 Record
====================================  ========================================
No survivor (Sq = 0)                  Every numeric field 0, with empty,
                                      axis_undefined and alpha_undefined set.
One survivor                          length = width = 0, psi = 0, alpha = 0,
                                      axis_undefined and alpha_undefined set.
Two equal survivors, adjacent rows    width = 0 exactly. psi and alpha follow
                                      steps 6 and 7.
Centre of gravity on camera centre    alpha = 0 and alpha_undefined set, psi
                                      as in step 6.
====================================  ========================================

4.9 Solve timing
----------------

The solve takes a fixed number of cycles, at most 600, from taking an event's
sums to presenting its result. Its units are iterative and every path inside
them is one cycle, with no multicycle exception. The cycle count is given by
the solve's RTL and is entered here once it exists.


5. Event framing
================

The framer counts accepted beats from the first beat of an event, 640 to an
event, and checks ``wave_tlast`` against beat 640. After a core reset the count
starts at the first beat accepted. On an early ``wave_tlast`` the framer holds
``wave_tready`` low and has the feeders send padding beats (``feed_pad``) to
complete 640 beats, so the tiles always see whole events. On a missing
``wave_tlast`` the event ends normally and later beats are accepted and
discarded. The outcomes at the ports, and the records that each case yields,
are given in *Hillas engine interface*, section 9.

The framer samples PICTURE, BOUNDARY, NEIGHBORS and WINDOW in the cycle that
accepts the first beat of an event and drives them on ``thr_*`` for that event.
Every tile applies them to every row of that event.


6. Memories
===========

The top contains eight ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros of
416.64 x 118.78 um, each behind the ``hillas_sram`` wrapper. The wrapper ties
``A_DLY`` high, sets every bit of ``A_BM`` and ties the BIST inputs off.

Six SRAMs hold calibration, one a stripe. Word 6r + c holds the pedestal, gain
and enable of row r and stripe column c. The feeder reads word 6r + c when beat
c of row r is accepted (slot 0 at three lanes), so reads take six cycles of
each row. The register port uses the other cycles and the feeder always has
priority. Two SRAMs are the survivor buffers, written as a pair with two records
a write. Writes have priority and reads for ``pix_*`` use the free cycles.

The wrapper registers ``A_MEN``, ``A_WEN`` and ``A_REN`` with a synchronous
clear. The address and data registers at the macro pins have no reset and load
only on a request. Read data settles about 5.1 ns after ``A_CLK`` at the slow
corner, so it is captured by a register at the macro pins and is valid three
cycles after the request cycle. The SRAM clock may be advanced by useful skew.


7. Clocks, resets and modes
===========================

7.1 Clocks
----------

``clk`` has a period of 7.2727 ns and ``cfg_clk`` a period of 20 ns. They are
asynchronous, and every crossing between them is a two-stage synchronizer
(``hillas_sync``) or data held by the register port's handshake.

7.2 Resets
----------

The top derives three reset nets in its reset synchronizers at the west end.
Each is bypassed when ``test_mode`` is high, so that scan controls every
register.

====================  ===============  ======================================
Net                   Source           Behaviour and users
====================  ===============  ======================================
``core_rst_n``        ``rst_n``        Asserted asynchronously, released by
                                       two ``clk`` flops. Tiles, framer,
                                       collector, output buffer control,
                                       solve, register file.
``core_srst_n``       ``rst_n``        ``rst_n`` through two ``clk`` flops
                                       without reset, used as a synchronous
                                       reset. Feeders, calibration SRAM
                                       control, core side of the register
                                       port.
``cfg_rst_sync_n``    ``cfg_rst_n``    Asserted asynchronously, released by
                                       two ``cfg_clk`` flops. Configuration
                                       side of the register port.
====================  ===============  ======================================

``core_srst_n`` asserts and releases only on clock edges. An asynchronous clear
in the feeders or the SRAM control could change an SRAM access's address, data
or enable between edges and write a mixed word. For the same reason the
calibration bus from the register file to the feeders is a decode of the core
side's held request, or is registered on ``core_srst_n``, so that nothing on
the way to an SRAM pin is cleared between edges. The address, data and write
registers of the register port on both sides have no reset and load only on an
accepted request. The core side copies a request after its synchronizer and
acts only on its copy.

The reset recovery of ``core_rst_n`` is timed in one cycle from its
synchronizer across the strip, and its net is built as a buffered tree where
that is needed.

7.3 Minimum reset lengths
-------------------------

The minimum lengths are stated in *Hillas engine interface*, section 8.3. They
are derived below.

``rst_n``, 8 ``clk`` cycles. ``core_rst_n`` asserts at once. ``core_srst_n``
passes through two plain flops, and because ``rst_n`` is asynchronous the first
flop can miss one edge. It is therefore low at most three edges after ``rst_n``
falls, and its clear acts on the fourth. A pulse shorter than two cycles can be
missed by the flops altogether. The minimum of 8 cycles doubles the four edges,
so that the synchronous clear is applied on at least six edges, with both core
resets asserted together. That holds from a random start state in which the
two flops hold unknown values, and it covers registers behind clock gates,
whose enables include the reset term.

``cfg_rst_n``, 4 ``cfg_clk`` cycles. The reset clears the configuration side's
request at once. That side leaves reset two edges after ``cfg_rst_n`` rises and
then reads its synchronized acknowledge as low. Before it can accept a new
request (120 ns after ``cfg_rst_n`` falls, at the earliest), the core must have
seen the request fall, finished any access that it had copied, and dropped its
acknowledge. Otherwise a stale acknowledge would complete the new request. The
core sees the fall within 3 ``clk`` edges and drops its acknowledge 2 edges
after finishing. Every core access, the calibration accesses that wait for the
feeder included, must therefore end within 11 ``clk`` cycles of being copied,
which gives at most 16 cycles (116.4 ns) in all.

7.4 Modes
---------

The modes are listed below. Capture in scan test is timed by ``func``.

=========  ===============================================================
Mode       Definition
=========  ===============================================================
``func``   ``clk`` at 7.2727 ns, ``cfg_clk`` at 20 ns, ``scan_en`` and
           ``test_mode`` low.
``shift``  Both clocks at 40 ns, ``scan_en`` high, ``test_mode`` high.
=========  ===============================================================


8. Scan and clock gating
========================

Every flip-flop is on a scan chain, and no chain mixes clocks. Each tile has two
chains. The top has three chains of ``clk`` flops and one of ``cfg_clk`` flops,
so ``scan_in`` and ``scan_out`` are 16 bits wide. The flow inserts and stitches
the chains, so ``scan_out`` is tied low in the RTL. No chain ends on the first
stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1`` cells behind the
``hillas_clock_gate`` wrapper, with ``scan_en`` on ``SCE``. The chain lengths
are given by the scan insertion of each level and are entered here once it
exists.


9. Floorplan
============

9.1 Outline
-----------

The outline follows from the utilization targets, the 4:1 aspect of the block
and three grids. Tile pins on the south edge must land on the top's vertical
tracks, which have a pitch of 0.48 um, and the east and west pins on the
horizontal tracks, which have a pitch of 0.42 um. Rows are 3.78 um high, which
is nine horizontal tracks. The flow sets these track pitches on Metal1 to Metal5,
in place of the platform's, so that they match the cells' grid. The planned
figures assume 20 um2 a placed cell,
which includes scan flops of 63.5 um2, clock buffers and repair buffers. They
are derived in the table below.

==============================  ===========================================
Item                            Derivation
==============================  ===========================================
Tile cell area                  15,000 x 20 = 300,000 um2
Tile area needed at 58 %        300,000 / 0.58 = 517,241 um2
Tile height                     204 rows = 771.12 um
Tile width                      1,398 x 0.48 = 671.04 um
Tile area and utilization       517,452 um2, 58.0 %
Channel between tiles           42 x 0.48 = 20.16 um (limit 25)
Tile pitch                      671.04 + 20.16 = 691.20 um (1,440 tracks)
West margin                     20.16 um
East column                     80.16 um
Die width                       20.16 + 6 x 671.04 + 5 x 20.16 + 80.16
                                = 4,227.36 um (8,807 tracks)
Top's own cells and SRAMs       16,000 x 20 + 8 x 49,488 = 715,904 um2
Strip height                    77 rows = 291.06 um
Die height                      771.12 + 291.06 = 1,062.18 um (281 rows)
Die area                        4,490,217 um2, aspect 3.98
Top's own area                  4,490,217 - 6 x 517,452 = 1,385,503 um2
Top's utilization               715,904 / 1,385,503 = 51.7 % (target 52)
==============================  ===========================================

A strip of 76 rows would give the top 52.3 %, so 77 rows is the smallest that
meets the target. The top's utilization counts its standard cells and SRAMs
over the die less the six tile outlines. The project's utilization script
measures it, because the sign-off command's figure counts the tiles too. The
outline is recomputed from the first placed design with scan flops, and again
after the clock tree and repair. The measured figures are given by the
utilization script on the placed tile and top.

9.2 Placement
-------------

The tiles sit in one row along the north edge, tile 0 at the west. Tile k has
its origin at x = 20.16 + 691.20k um and y = 291.06 um, which are multiples of
0.48 um and of 0.42 um, so every tile's pins land on the top's tracks. The
channels hold only the straight crossing wires. The east column carries the
chain from tile 5 to the strip.

The eight SRAMs form one row along the south edge, flush with the core edge and
mirrored so that their pins face north. The six calibration SRAMs come first
from the west and the two survivor buffers last. With gaps of 100.80 um, SRAM j
has its origin at x = 94.08 + 517.44j um, which leaves 94.56 um at the east
end. The logic band between the SRAM row and the tiles is 172.28 um high. It
holds the input registers and feeders under their tiles, the collector stages
along the band, the register port and reset synchronizers at the west end, and
the solve, output buffer control and stream logic at the east end.

9.3 Pins
--------

The pin groups of the top are placed as listed below.

+------------------------------------+-------+----------------------------------------------+
| Group                              | Edge  | Position                                     |
+====================================+=======+==============================================+
| ``wave_tdata`` of stripes 0 to 5   | south | In the SRAM gap nearest the stripe's feeder. |
|                                    |       | Gap j lies between SRAM j and SRAM j + 1,    |
|                                    |       | and stripes 0 to 5 use gaps 0, 1, 2, 4, 5    |
|                                    |       | and 6.                                       |
+------------------------------------+-------+----------------------------------------------+
| ``clk``, ``rst_n``,                | south | Gap 3, at the middle of the die (x near      |
| ``wave_tvalid``, ``wave_tlast``,   |       | 2,113 um).                                   |
| ``wave_tready``                    |       |                                              |
+------------------------------------+-------+----------------------------------------------+
| ``hillas_*``, ``pix_*``            | east  | Along the strip, beside the east-end logic.  |
+------------------------------------+-------+----------------------------------------------+
| ``reg_*``, ``cfg_clk``,            | west  | Along the strip, beside the register port.   |
| ``cfg_rst_n``, ``scan_*``,         |       |                                              |
| ``test_mode``                      |       |                                              |
+------------------------------------+-------+----------------------------------------------+

In the tile, ``clk`` is at the middle of the south edge. The other south pins
lie on Metal2 or Metal4 on the 0.48 um grid. The west and east pins lie on
Metal3, and each east pin is at the same y as the west pin that it meets, so
every crossing is one straight Metal3 wire. At six lanes each tile has 198
south pins and 60 pins on each of its east and west edges.


10. Clock tree
==============

The ``clk`` pin sits in gap 3. A scripted trunk in the logic band reaches the
six tile clock pins with equal delay. The strip's registers and SRAMs are
balanced to the mean arrival at the tiles' flops, which includes the tile's
insertion delay from its Liberty view. ``cfg_clk`` has a small local tree at the
west end.

The budgets of the tree are derived in the table below. The trunk figures are
estimates. The fast-corner figures come from the clock plan and the slow-corner
trunk is scaled by the ratio of the tile's planned insertions.

==============================  =========================================
Item                            Budget
==============================  =========================================
Root to any flop                at most 4.6 ns, skew within 0.8 ns
Tile pin to flop                at most 2.0 ns, skew within 0.5 ns
Tile insertion, planned         about 1.2 ns slow, 0.55 ns fast
Trunk, allowed at slow          4.6 - 2.0 = 2.6 ns
Trunk, estimated                about 1.3 ns slow, 0.6 ns fast
Trunk tap mismatch              at most 50 ps
==============================  =========================================

The tile's tree is kept at about 1.2 ns, well inside 2.0 ns, to keep the derate
error of the tile's views small (section 12.6). The built figures are given by
the clock-tree run of each level and are entered here once it exists.


11. Power grid
==============

In the tile, the grid is the Metal1 rails and Metal5 straps that run north to
south across them, and those straps are the tile's supply pins. In the top the
strip has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins,
TopMetal1 straps north to south and TopMetal2 straps east to west.

The TopMetal1 straps have a pitch of 86.40 um, and the tile's Metal5 straps have
the same pitch and the same offset from the tile's origin. The tile pitch of
691.20 um is eight strap pitches, so over every tile the TopMetal1 straps lie on
the tile's Metal5 straps and join them along their length. TopMetal2 lines wider
than 5 um keep 5 um of space where they run side by side for over 50 um.

The supplies are fed at the ends of the TopMetal1 straps on the north and south
edges and of the TopMetal2 straps on the east and west edges, as the chip's grid
will feed them. The top's sign-off configuration names these points as its
power sources. The 3 % static drop is shared as 1.5 % in the tile, fed at its
Metal5 pins, and 1.5 % in the top. Strap widths and the TopMetal2 pitch are set
by the power-grid script for those shares, and the drops are given by the IR
runs of both levels.


12. Timing budgets
==================

12.1 Reference
--------------

Every port budget counts from the mean clock arrival at the block's own port
registers. The constraints set each port delay with ``at_mean_arrival``, so the
budgets follow the built tree. Section 12.2 gives the top's budgets and
sections 12.3 and 12.5 the tile's. The reference arrivals that chip integration
must align to are stated in *Hillas engine integration notes*, section 2.

12.2 Top ports
--------------

The top's budgets outside the block are listed below, with what remains inside
after 220 ps of setup uncertainty.

====================  ======  ===========  ===========================
Ports                 Mode    Outside      Inside, each way
====================  ======  ===========  ===========================
``wave_*``            func    2.9 ns       4.15 ns
``hillas_*``          func    3.6 ns       3.45 ns
``pix_*``             func    3.6 ns       3.45 ns
``reg_*``             func    9.0 ns       10.78 ns (``cfg_clk``)
``scan_*``            shift   10.0 ns      29.78 ns
====================  ======  ===========  ===========================

12.3 Tile setup budgets
-----------------------

Every tile port except ``chain_out_*`` is registered at its pin, so each path
between the tile and its neighbour, or between the tile and the strip, has one
register on each side. For such a path the two outside budgets must add up to
at least the period less the setup uncertainty plus the wire between the pins
(about 0.05 ns across a channel), so that the two insides fit one cycle. The
tile's budgets are listed below.

+--------------------------------+-----+--------------+-------------+--------------------------+
| Ports                          | Dir | Outside (ns) | Inside (ns) | Reason                   |
+================================+=====+==============+=============+==========================+
| ``feed_*``, ``thr_*``,         | in  | 3.55         | 3.50        | Registers on both sides, |
| ``tile_index``,                |     |              |             | half each.               |
| ``surv_credit``                |     |              |             |                          |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``surv_valid``, ``surv_end``,  | out | 3.55         | 3.50        | As above.                |
| ``surv_data``, ``surv_room``   |     |              |             |                          |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``west_in_*``, ``east_in_*``   | in  | 3.55         | 3.50        | As above.                |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``west_out_*``, ``east_out_*`` | out | 3.55         | 3.50        | As above.                |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``chain_in_*``                 | in  | 5.90         | 1.15        | The neighbour's add      |
|                                |     |              |             | comes before the pins.   |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``chain_out_*``                | out | 1.20         | 5.85        | The add and the wire     |
|                                |     |              |             | across the tile come     |
|                                |     |              |             | first.                   |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``rst_n``                      | in  | 4.50         | 2.55        | Reset distribution along |
|                                |     |              |             | the strip.               |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``scan_en``, ``scan_in``       | in  | 15.0         | 24.8        | Mode ``shift``.          |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``scan_out``                   | out | 15.0         | 24.8        | Mode ``shift``.          |
+--------------------------------+-----+--------------+-------------+--------------------------+

The chain hop is the longest path. The 44-bit add behind the ``chain_in``
register and the wire across the 671 um tile take about 5.5 ns at the slow
corner, which leaves 0.35 ns of the 5.85 ns. The two chain budgets add up to
7.10 ns, which covers 7.05 ns plus the channel wire. Only a register beside tile
5's ``chain_out_*`` pins fits the 1.20 ns outside, so the top places one in the
east column.

12.4 Chain latency
------------------

Sum j leaves the ``chain_in`` register of tile 0 at cycle j, is captured by tile
k at cycle j + k, by the east-column register at cycle j + 6 and by the sums
register at cycle j + 7. Each sum therefore reaches the top's sums register 7
cycles after leaving tile 0, within the limit of 8. The project's own chain
latency script measures this on the netlist.

12.5 Tile hold budgets
----------------------

The halo and chain inputs are driven from a neighbour's register across a
channel of 20.16 um, so the data path is short and hold is the risk. Some pair of
neighbouring tiles always parts at the root of the trunk, so the whole trunk
and both tile trees are outside the common clock path. With 5 % derates early
and late, the hold check loses 10 % of one side's trunk and tile insertion. The
trunk's tap mismatch adds to that. The hold budget of ``west_in_*``,
``east_in_*`` and ``chain_in_*`` is derived below, on top of the 50 ps hold
uncertainty.

======  ==========================  ==========  ========  ========
Corner  Trunk and tile insertion    OCV (10 %)  Mismatch  Budget
======  ==========================  ==========  ========  ========
fast    0.60 + 0.55 = 1.15 ns       115 ps      50 ps     165 ps
slow    1.31 + 1.20 = 2.51 ns       251 ps      50 ps     301 ps
======  ==========================  ==========  ========  ========

The south ports are clocked apart only below the trunk tap of their tile. There
the tile's tree and the strip's branch, which is balanced to it, are outside
the common path, so the loss is 10 % of the tile insertion. With 50 ps for the
balance of the branch, the hold budget of the south inputs is 105 ps at the
fast corner and 170 ps at the slow corner.

The tile's constraints set the minimum input delay of the halo, chain and south
inputs to minus the budget at each corner, and credit no clock-to-output delay
of the driver. Hold on these inputs is repaired inside the tile, because the
channels hold no cells. Outputs keep a minimum output delay of 0, so the margin
is counted once. The budgets are taken again from the built trunk and tile tree,
and the hold on every crossing is checked at both corners in the top's sign-off
and in flat timing.

12.6 Model match
----------------

A tile's Liberty view folds each port's inside delay and the tile's clock
insertion into one arc. The top derates check arcs differently from flat timing
by about 5 % of that folded delay. With a registered boundary the folded delay
is the insertion (about 1.2 ns) plus a short pin-to-register path, which gives
an error near 60 ps against the 100 ps allowed. ``chain_out_*`` is a delay arc,
which the top derates as flat timing does. The views are written without
derates or a driving cell on the clock, in one session a corner.


13. Sign-off
============

The levels are ``hillas_tile`` and ``hillas_top``, each with its configuration
in ``signoff/`` that includes the level's locked limits. The modes are ``func``
and ``shift`` and the clocks ``clk`` and ``cfg_clk``. The workload run of the
testbench prints ``FIGURE event_cycles N`` (cycles between consecutive Hillas
records in steady state) and ``FIGURE lanes L`` (read from CAPABILITY over the
register port). The top's goal holds event_cycles x L / 6 to at most 640. The
cell ceilings are 30,000 in the tile and 32,000 in the top.

The project's own scripts measure the targets that the sign-off command does not
measure. These are utilization, channel widths, pin alignment, clock latency and
skew at both levels, the chain latency, the sum of the two levels' IR drops,
TopMetal2 spacing, flat timing against the tile's views, the scan shift through
every chain, and the four-state reset simulation. The measured results are
given in the runs table once the first full build exists.
