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
set to 6 in the shared definitions. The RTL also works at three lanes, but at
the first synthesis three lanes saved only about 860 of 19,480 cells (4.4 %),
so six were kept. A lane serves whole pixels, so 4 and 5 lanes would take as
long as 3 and are not offered. A row takes 96/LANES cycles, so an event takes
640 cycles at six lanes and 1,280 at three. Every stage after the input, the
solve included, keeps that rate with back-to-back events.

The main figures of the engine are listed below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Core clock ``clk``             137.5 MHz (7.2727 ns)
Configuration clock            50 MHz (20 ns), asynchronous to ``clk``
Scan shift clock               25 MHz (40 ns) on both clocks
Pixels                         1,440 (36 columns by 40 rows)
Beats an event                 640 (40 rows of 16)
Lanes per tile                 6 (3 supported by the RTL)
Cycles an event                640 at six lanes, 1,280 at three
Input stream                   432-bit AXI4-Stream
Hillas record stream           256-bit AXI4-Stream
Survivor stream                32-bit AXI4-Stream
SRAMs                          eight of 256 x 32 bits
Placed cells, planned          15,000 a tile, 16,000 in the top's own logic
Placed cells, first placement  28,062 a tile, 60,470 in the top's own logic
Solve latency                  542 cycles (section 4.9)
Chain latency                  7 cycles (limit 8, section 12.4)
=============================  ==========================================

The plan's cell estimates were wrong by a wide margin. At the first placement
(run record *First placement of the tile and the top*), with scan flops, a tile
holds 28,062 cells against the 15,000 planned (1.9 times) and the top's own
logic 60,470 against 16,000 (3.8 times). The top is also above its ceiling of
32,000 cells. The outline is therefore derived from the measured area (section
9.1), not from the plan's estimate.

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
each row, identical in every tile, and carry no valid bits on the halo.

The schedule of row r is listed below for both lane counts. Cycle 0 is the
cycle in which the row's last slot is at the feed pins.

===========  ==============================================================
Cycle        Step
===========  ==============================================================
1            Last beat in the pin registers. The calibration bank swaps and
             the row's cut values are copied.
3            The six peak sums and times are final and a snapshot is taken.
4 + k        Pedestal stage of column k (k = 0 to 5).
7 + k        Charge, time, bright and picture flags of column k written to
             the line buffer.
end of 7     ``west_out_bright`` and ``west_out_time`` loaded (column 0).
9            ``east_in_*`` valid in the input registers.
end of 12    ``east_out_bright`` and ``east_out_time`` loaded (column 5).
14           ``west_in_*`` valid in the input registers. Both neighbours'
             flags are stored at the end of the cycle.
15           Core window of row r - 1 read.
16           Core test. ``west_out_core`` and ``east_out_core`` loaded at
             the end of the cycle.
18           Neighbours' core flags stored.
19           Survivor window of row r - 2 read.
20           Survivor test, decision visible in cycle 21.
22 to 27     Records leave the record register, each written to the
             survivor queue at the end of its cycle.
28           Row-end marker. The earliest ``surv_valid`` is in cycle 24.
===========  ==============================================================

Counted from cycle 0 of row 39, the core test of row 39 is in cycle 17, row 38
is decided in cycle 28 (marker in 34) and row 39 in cycle 35 (marker in 41).
The first-order moments are exact in cycle 46 and the second-order moments in
cycle 48 (section 4.4).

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
``chain_out_*``. The own sum is taken into a register on the same edge as
``chain_in_*``, so tile k reads its sum of index i at the end of cycle
46 + k + i.

Counted from cycle 0 of row 39, tile 0 loads index i at the end of cycle 46 + i,
and tile k drives index i on ``chain_out_*`` in cycle 47 + k + i, Sq first. The
top registers tile 5's ``chain_out_*`` in the east column at the end of cycle
52 + i and loads the sums register one cycle later. Tile k clears its moments
at the end of cycle 51 + k. At six lanes the next event's first survivor
reaches the accumulators no earlier than cycle 73, so the moments of two events
never meet.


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
a few cycles of the last beat. The survivor queue of each tile must therefore
hold at least three rows of six records with their row-end markers, which is 21
entries. It is built with 42 entries of 25 bits (section 3.5), and the tile
starts with 4 collector credits after reset. A row is open from its first beat to its
survivor decision, and at 16-cycle rows up to five rows are open. ``surv_room``
is high while

    count + pending + 7 x (open rows + 1) <= 42

in which count is the number of entries held and pending the number of records
decided but not yet written. The framer samples the six ``surv_room`` signals
through one register.

The collector is a chain of six stages, one under each tile, ending at the
output buffers. A link beat carries 0, 1 or 2 records in raster order and an
end-of-row flag on the beat with the row's last records. Credits are
registered, and the receiver's input FIFO holds 4 beats, which covers the
4-cycle credit loop. Stage k sends the records of row r that came from the west
first, then its own tile's. The own-tile queue depths of stages 0 to 5 are 8,
20, 24, 29, 29 and 33, sized below. A beat never carries
records of two rows: the end flag rides on the beat with the row's last
records, and the next row's first record starts a new beat. Stage 0 has no
west input and treats the west part of every row as ended.

The collector drains one beat of up to two records a cycle, and a beat never
carries two rows, so a stripe with n survivors in a row takes ceil(n/2) beats,
and row r takes stage 5 max(1, sum of ceil(n/2) over the stripes) beats against
the 16 cycles of a row at six lanes. Only a row with at least 28 records sent
takes more than 16: 17 beats with five stripes of five or more survivors and
one of three or four, 18 with five or more in every stripe. The backlog at
stage 5 grows by the excess in such a row and falls by up to 15 beats in a
sparse one. Rows of five survivors a stripe give the most beats a record, 18
for 30. An event sends at most 255 records plus those that reach a stage
before the full state of its half does (section 3.4), so the cap bounds the
backlog that one event builds, and the worst case is a pair: event A
ends with its densest rows, placed so that its 255th record falls in its last
rows, and event B follows at once and opens with its densest rows. The backlog
then peaks in B's first rows. There, each own queue holds its tile's records
of the rows that stage 5 has yet to send, less what the beat FIFOs and link
registers between its stage and stage 5 hold, so the need falls from east to
west. Stage 0's records head their row and leave into the 4-beat FIFOs of
stages 1 to 5, which hold up to 40 records.

How many records past the cap an event still sends depends on the backlog
itself, so each own queue's need is found by simulating the worst pairs
rather than in closed form. The search (``tb/unit/run_pairs_search.sh``) ran
the top's RTL with every own queue 48 entries deep over 248 pairs: A lights
rows a0 to 39, a0 from 25 to 35, with five survivors in every stripe, six, or
five with six in one stripe k, with and without two full rows ahead of its
band; B lights its first 10 rows or all 40 in the same kinds. Six in stripe k gives stage k the most entries a row at
the same beats. The most entries held were 6, 19, 23, 28, 28 and 32 in the own
queues of stages 0 to 5, and no tile's survivor queue held more than 5. The
depths are these plus one entry, and stage 0 keeps 8. The tile's survivor
queue adds less than 4 entries of margin, since the same pairs hold the input
with own queues 4 entries shorter than the search's figures (stage 0 at 8). The search covers
one family of images and is not a proof over all of them. With these depths
every pair of the search, and of the top smoke bench's test ``pairs``, runs at
exactly 640 cycles an event at six lanes with both result streams ready. At
three lanes a row has 32
cycles and no backlog builds.

3.4 Survivor overflow
---------------------

An event stores at most 255 survivor records plus its trailer. Survivors past
the cap still count in the moments. The output buffer registers the full state
of each half (255 records stored), and every stage registers it again. A stage
whose event's half is full drops its own records on arrival, and records
already in flight are dropped at the east end. The row's end flag carries a
dropped bit, so the overflow reaches the trailer, and the record and the
trailer flag it. The full state of a half is cleared when the trailer of its
event is written, which is after every stage has received that event's last
record, because the trailer follows the event's last row end. The next event
in that half is admitted only after that trailer has been read out, so its
records never meet the old full state.


3.5 Stored record forms
-----------------------

A record leaves the engine as the 32-bit word of *Hillas engine interface*,
section 3, but most of its pixel index follows from where the record is held.
Every tile decides its rows in order, 0 to 39 in every event, and ends each
row with a marker, also a row with no survivor, a padded row and a row of an
event cut short by ``wave_tlast``. Queues and links keep that order, and every
collector stage sends all of a row (west records, own records, row end) before
any record of the next row. A place that counts the row ends it has passed
therefore knows the row of every record it holds, and the survivor path stores
the shorter forms listed below.

=========================  ==========================  =======================  ======
Place                      Record                      Marker or row end        Bits
=========================  ==========================  =======================  ======
Tile survivor queue        charge, time, core,         row (6 bits)             25
                           stripe column (0 to 5)
Collector own queue        charge, time, core,         dropped, last            25
                           stripe column (0 to 5)
Collector beat FIFO        two records of charge,      count, end and dropped   58
                           time, core and camera       on the beat
                           column (0 to 35)
Collector link register    as the beat FIFO            and the last flag        59
Output buffer beat FIFO    two 32-bit records          count, end, dropped      69
                                                       and last on the beat
Output SRAM word           32-bit record               trailer                  32
=========================  ==========================  =======================  ======

The rows are kept by counters that a core reset clears together with the
queues and links that they describe, since both are in the ``clk`` reset
domain.

* The tile's queue output holds the row of the record at its head. It is 0
  after reset and becomes the marker's row plus one (0 after row 39) when a
  marker is sent. ``surv_data`` gets the pixel index 36 row + 6 ``tile_index``
  + column, so the port carries the record of *Hillas engine interface*,
  section 10, unchanged. The 25-bit head register sits ahead of the 33-bit
  ``surv_data`` and ``surv_end`` pin registers, which keep the full word.
* A collector stage needs no row count, because a link record carries its
  camera column and every stage sends all of a row before any record of the
  next. A stage takes the stripe column of an own record from the pixel
  index at its input, as the pixel index modulo 6, and gives it camera
  column 6k + that column in stage k when it sends it.
* The output buffer keeps 36 row in an 11-bit register, cleared by reset and
  by an arriving row end with the last flag and raised by 36 at every other
  arriving row end, and forms the pixel index 36 row + camera column as each
  beat enters its FIFO, so the FIFO holds the SRAM words. The add sits on
  the FIFO's input, which has time to spare, and not between the FIFO and
  the SRAM pin registers. Only row 39 carries the last flag, so the register
  follows the rows of every event and starts each event at 0.

The forms save 8 bits in each of the 42 entries and the head register of a
tile's queue (344 flops a tile), 8 bits in each of the 143 entries of the own
queues (1,144 flops) and 10 bits in each beat of the six link registers and the
beat FIFOs (about 300 flops), before the row registers and index adders that
they add. In the flow's synthesis, at the own-queue depths of release 1.1
(94 entries), the tile had 346 flops fewer and the top 1,123 fewer, since the
upper column bits of the west stages' links are constant and are removed too.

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

A pixel coincides with a neighbour only if both are bright, so the pairs that
the survivor test needs are the pairs that the core test of the same row has
already found. The core test of row x keeps, for each of its six pixels, the
six bits that say which neighbours are bright and coincide with it (36 bits a
row), and the survivor test of row x then reads only these bits and the core
flags of rows x - 1, x and x + 1. Both tests of a row use the same event's
time window. The bits are kept by row modulo 3, because the core test of
row 39 (cycle 17 after cycle 0 of row 39) comes before the survivor test of
row 37 (cycle 20), and the next core test of the same group, of row 0 of the
next event, comes no earlier than cycle 47, after the survivor test of row 39
in cycle 34.

4.4 Moments
-----------

The tiles sum over survivors, as exact unsigned 44-bit integers,
Sq = sum q, Su = sum q u, Sv = sum q v, Suu = sum q u^2, Svv = sum q v^2 and
Suv = sum q u v. The reachable maxima are Sq < 2^27 and every other sum < 2^40.
Each accumulator is split into two halves with a registered carry, resolved at
the end of the event.

The products of a survivor are formed in two steps. The first step gives q u
and q v, with multipliers of 16 x 7 and 16 x 6 bits. The second step
multiplies q u by u and by v and q v by v, with multipliers of 23 x 7,
23 x 6 and 22 x 6 bits. Multiplying q by the squares u^2, u v and v^2
instead takes multipliers of 16 x 13, 16 x 12 and 16 x 11 bits, with 10
partial-product rows against 6. The largest products are
q u <= 65,535 x 71 < 2^23, q u^2 <= 65,535 x 5,041 < 2^29,
q u v <= 65,535 x 2,769 < 2^28 and q v^2 <= 65,535 x 1,521 < 2^27. The
second step has 431 partial-product bits against 576 for the squares, and
needs u and v delayed to meet q u and q v. It adds two pipeline stages, and
each split accumulator resolves its carry two cycles after its own last
addend, so the second-order sums are exact in cycle 48, after the first-order
sums in cycle 46. The chain reads Suu, the first of them, from
tile 0 in cycle 49 (section 2.3), and a tile reads its own sum of index i in
cycle 46 + k + i, so every sum is exact before it is read. The next event's
first survivor reaches the second-step accumulators no earlier than cycle 75,
after the clear of cycle 51 + k.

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

If Sq = 0, size to alpha are 0 and the flags empty, axis_undefined and
alpha_undefined are set. event, stored, overflow, early_tlast and
missing_tlast are as for any event. Otherwise the solve takes the steps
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
discriminant is formed in lattice units. Two equal neighbours in adjacent rows
make D a perfect square, so their width is exactly 0. D never exceeds
(Cuu + 3 Cvv)^2, so the clamp of Lm never acts for the moments of an image. It
is kept in the definition.

4.7 CORDIC
----------

The function cordic(X, Y), for (X, Y) not (0, 0), returns the angle of the
vector in units of pi/2^19, signed and without wrap. It takes the steps below.

1. Normalize. With n the bit length of max(abs(X), abs(Y)) and s = n - 24,
   X and Y are replaced by rne_shift(X, s) and rne_shift(Y, s) if s > 0, and
   are multiplied exactly by 2^-s if s < 0. The tests of step 2 use the
   normalized values, so a negative X or Y that rounds to 0 counts as 0.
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
No survivor (Sq = 0)                  size to alpha 0, with empty,
                                      axis_undefined and alpha_undefined set;
                                      event, stored, overflow, early_tlast and
                                      missing_tlast as for any event.
One survivor                          length = width = 0, psi = 0, alpha = 0,
                                      axis_undefined and alpha_undefined set.
Two equal survivors, adjacent rows    width = 0 exactly. psi and alpha follow
                                      steps 6 and 7.
Centre of gravity on camera centre    alpha = 0 and alpha_undefined set, psi
                                      as in step 6.
====================================  ========================================

4.9 Solve timing
----------------

The solve raises its result valid 542 cycles after the edge that takes an
event's sums, for every input, within the limit of 600. It is not ready while
its reset is asserted and in the cycle after. Its units are iterative and every
path inside them is one cycle, with no multicycle exception. About 11,600 of
the top's cells are in the solve.

The widths of the solve are listed below.

===========================  ==============================================
Quantity                     Width
===========================  ==============================================
Sq                           27 bits used of the 44-bit port. The empty
                             test uses all 44 bits.
Su to Suv                    40 bits used of the 44-bit ports.
Cuu, Cvv, Cuv                Modulo 2^68, in 72-bit registers.
D                            140 bits.
R                            Below 2^70.
CORDIC x and y               28 bits.
CORDIC z                     21 bits.
===========================  ==============================================

The division by Sq^2 in step 5 is made as two divisions by Sq, because
floor(floor(a/b)/b) = floor(a/b^2). The rounding is decided from both
remainders, so the result equals rne_div(a, Sq^2).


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

A beat is accepted when ``wave_tvalid`` and the registered ``wave_tready`` are
both high. Eight ready registers (framer, register port side and six stripes)
share one next value, and ``wave_tvalid`` and ``wave_tlast`` only choose between
precomputed values. The timing of a beat accepted in cycle N is listed below.

=========  ================================================================
Cycle      Step
=========  ================================================================
N + 1      The stripe input registers hold the beat and the framer's valid
           is broadcast. For beats 0 to 5 of a row the read of calibration
           word 6r + c is issued.
N + 2      ``feed_*`` at the tile pins. For an event's first beat ``thr_*``
           change in this cycle.
N + 5      The calibration word at the tile pins.
=========  ================================================================

The framer samples PICTURE, BOUNDARY, NEIGHBORS and WINDOW when it accepts the
first beat of an event. The tiles take ``thr_*`` when row 0, beat 0, slot 0 is
at their feed pins, and the values travel with the rows. At three lanes
``wave_tready`` is low in the cycle after each beat. ``event_info_valid`` and
the framing status pulse in the cycle after the last or the offending beat.
The admission counters update one cycle after their pulses.


6. Memories
===========

The top contains eight ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros of
416.64 x 118.78 um, each behind the ``hillas_sram`` wrapper. The wrapper ties
``A_DLY`` high, sets every bit of ``A_BM`` and ties the BIST inputs off.

Six SRAMs hold calibration, one a stripe. Word 6r + c holds the pedestal, gain
and enable of row r and stripe column c. The feeder reads word 6r + c when beat
c of row r is accepted (slot 0 at three lanes), so reads take six cycles of
each row. A read for the feeder always wins, and a register access goes in the
next free cycle. Its ``cal_done`` comes 3 cycles after it is issued. Two SRAMs are the survivor buffers, written as a pair with two records
a write. Writes have priority and reads for ``pix_*`` use the free cycles.

The wrapper registers ``A_MEN``, ``A_WEN`` and ``A_REN`` with a synchronous
clear. The address and data registers at the macro pins have no reset and load
only on a request. Read data settles about 5.1 ns after ``A_CLK`` at the slow
corner, so it is captured by a register at the macro pins. For a request in
cycle N the macro samples at the end of N + 1 and the capture register loads at
the end of N + 2, so read data is valid in cycle N + 3 and holds until the next
read. A write is done at the end of N + 1. The SRAM clock may be advanced by
useful skew.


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
calibration bus from the register file to the feeders is decoded
combinationally from the core side's registers, which are cleared
synchronously, so that nothing on the way to an SRAM pin is cleared between
edges. Neither synchronizer of the register port has a reset. The address, data and write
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
flop can miss one edge, so it is low at most three edges after ``rst_n`` falls.
Every block clears on one edge of its reset, so the logic needs 3 cycles. The
minimum of 8 leaves margin over that. It holds from a random start state in
which the two flops hold unknown values. Registers behind the clock gates
(``hillas_clock_gate``) clear asynchronously on ``core_rst_n``, which covers
them; no gate's enable has a reset term.

``cfg_rst_n``, 4 ``cfg_clk`` cycles. The reset clears the configuration side's
request and ``reg_ack`` at once, and the logic needs 1 cycle. The minimum of 4
leaves margin over that. No longer reset is needed to clear a stale
acknowledge, because the configuration side accepts a request only while its
synchronized acknowledge is low, and the core drops its acknowledge once it
sees the request low. A request that falls during an access, because of the
reset, is finished on the core's bus but never acknowledged.

7.4 Register port under a core reset
------------------------------------

A core reset does not clear the core side's acknowledge while the core's
synchronized request is high. An acknowledge raised before the reset therefore
stays high through it, and the configuration side can complete the access with
the read data captured before the reset. After the release the core performs
the access again on its own copy, without reloading the read data. The
register file returns to its reset values, so a write whose access overlaps a
core reset leaves its register at the reset value or at the written value, and
either outcome is correct. A calibration word holds its old or its new value
under either reset. The outcomes at the ports are listed in *Hillas engine
interface*, section 8.4.

7.5 Modes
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

Every flip-flop is on a scan chain, and no chain mixes clocks. The flow inserts
and stitches the chains, so ``scan_out`` is tied low in the RTL. No chain ends
on the first stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1`` cells
behind the ``hillas_clock_gate`` wrapper, with ``scan_en`` on ``SCE``. The
chains of the first placement are listed below.

=============  ===================  =========  ====================
Level          Chains               Clock      Flops a chain
=============  ===================  =========  ====================
Tile           ``scan_in[1:0]``     ``clk``    2,311 and 2,312
Top            ``scan_in[14:12]``   ``clk``    about 3,770
Top            ``scan_in[15]``      cfg_clk    83
=============  ===================  =========  ====================

Tile t carries top chains 2t and 2t + 1. A tile holds 4,623 flops and 87 clock
gates, and the top's own logic 11,392 flops and 163 clock gates.


9. Floorplan
============

9.1 Outline
-----------

The outline follows from the utilization targets, one row of six tiles above a
strip, and three grids. Tile pins on the south edge must land on the top's vertical
tracks, which have a pitch of 0.48 um, and the east and west pins on the
horizontal tracks, which have a pitch of 0.42 um. Rows are 3.78 um high, which
is nine horizontal tracks. The flow sets these track pitches on Metal1 to
Metal5, in place of the platform's, so that they match the cells' grid. The
tile pitch is also a whole number of supply strap pitches (57.6 um, section 11).

The plan sized the outline at 20 um2 a placed cell, which gave a tile of
671.04 x 771.12 um, a die of 4,227.36 x 1,062.18 um and SRAM gaps of about
100 um. The synthesized design was far larger than that estimate, so the
outline was derived again, by the same method, from the area of the placed
design. Releases 1.0 to 1.0.2 have a tile of 901.44 x 979.02 um on a pitch of
921.60 um and a die of 5,609.76 x 1,432.62 um (8,036,654 um2), derived from
their first placement (run record *First placement of the tile and the top*)
and a strip of 120 rows. The area revision (sections 3.5, 4.3 and 4.4) placed
13 % fewer tile cells and 9 % fewer of the top's own, and release 1.1's outline
was derived from its placement (run record *Area by unit*, section *Outline of
the revision*): the tile below and a strip of 120 rows, a die of
5,264.16 x 1,372.14 um (7,223,165 um2). The collector's deeper own queues
(section 3.3) then placed at 56.3 % of that outline's own area (run record
*Ninth sign-off run*), and the strip below is derived again from that
placement, by the same method, with the tile unchanged.

==============================  ===========================================
Item                            Derivation
==============================  ===========================================
Tile cell area, placed          441,874 um2 (23,904 cells, 4,245 flops),
                                on the outline of release 1.0.2
Tile area needed at 58 %        441,874 / 0.58 = 761,852 um2
Tile pitch                      15 strap pitches = 864.00 um (1,800 tracks)
Channel between tiles           42 x 0.48 = 20.16 um (limit 25)
Tile width                      864.00 - 20.16 = 843.84 um (1,758 sites)
Tile core width                 843.84 - 2 x 4.80 = 834.24 um
Tile core height                241 rows = 910.98 um
Tile height                     243 rows = 918.54 um, one margin row at
                                the north and south edges
Tile core and utilization       759,976 um2, 58.1 % (242 rows: 57.9 %);
                                placed on it, 441,687 um2 (58.1 %)
Tile outline                    843.84 x 918.54 = 775,101 um2
West margin                     20.16 um
East column                     80.16 um
Die width                       20.16 + 6 x 843.84 + 5 x 20.16 + 80.16
                                = 5,264.16 um (10,967 tracks)
Top's own cells, placed         1,051,327 um2 (54,408 cells), on release
                                1.1's outline
Top's own cells and SRAMs       1,051,327 + 8 x 49,488 = 1,447,235 um2
Top's own area needed at 52 %   1,447,235 / 0.52 = 2,783,144 um2
Die height needed               (2,783,144 + 6 x 775,101) / 5,264.16
                                = 1,412.14 um, a strip of 130.6 rows
Strip height                    131 rows = 495.18 um
Die height                      918.54 + 495.18 = 1,413.72 um (374 rows)
Die area                        5,264.16 x 1,413.72 = 7,442,049 um2,
                                aspect 3.72
Top's own area                  7,442,049 - 6 x 775,101 = 2,791,443 um2
Top's utilization               1,447,235 / 2,791,443 = 51.8 % (target 52)
                                placed on it, 51.8 % (run record
                                *Eleventh sign-off run*); 52.2 % with the
                                input diodes (*Thirteenth sign-off run*)
==============================  ===========================================

A strip of 130 rows would give the top 52.2 % and 132 rows 51.5 %. The die
is 3.0 % larger than release 1.1's and 7.4 % smaller than that of releases
1.0 to 1.0.2, and inside the 8,040,000 um2 that the sign-off goals allow. The narrower tile pitch
(15 strap pitches instead of 16) keeps the tile near square, which shortens
the chain across it. The top's utilization counts its standard cells and
SRAMs over the die less the six tile outlines. The project's floorplan script
measures it, because the sign-off command's figure counts the tiles too.
``make floorplan-report`` gives the utilization after the clock tree and
after routing too.

9.2 Placement
-------------

The tiles sit in one row along the north edge, tile 0 at the west, in R0. Tile
k has its origin at x = 20.16 + 864.00k um and y = 495.18 um, which are
multiples of 0.48 um and of 0.42 um, so every tile's pins land on the top's
tracks. The channels are hard placement blockages and hold only the straight
crossing wires. One row under each tile is kept free of cells. The east column
carries the chain from tile 5 to the strip.

The eight SRAMs form one row along the south edge, flush with the core edge and
mirrored (MX) so that their pins face north. The six calibration SRAMs come
first from the west in stripe order and the two survivor buffers last. They are
spread over the wider die with 96.00 um at the west end, so the gaps grew to
248.16 um against about 100 um in the plan. SRAM j has its origin at
x = 96.00 + 664.80j um, which leaves 97.92 um at the east end. Each SRAM has a
halo of 4.80 um. The logic band between the SRAM row and the tiles is 376.40 um
high. It holds the input registers and feeders under their tiles, the
collector stages along the band, the register port and reset synchronizers at
the west end, and the solve, output buffer control and stream logic at the
east end.

9.3 Pins
--------

The pin groups of the top are placed as listed below.

+------------------------------------+-------+----------------------------------------------+
| Group                              | Edge  | Position                                     |
+====================================+=======+==============================================+
| ``wave_tdata`` of stripes 0 to 5   | south | In the free SRAM gap nearest the stripe's    |
|                                    |       | feeder. Gap j lies between SRAM j and SRAM   |
|                                    |       | j + 1, and stripes 0 to 5 use gaps 0, 1, 2,  |
|                                    |       | 4, 5 and 6.                                  |
+------------------------------------+-------+----------------------------------------------+
| ``clk``, ``rst_n``,                | south | Gap 3, at the middle of the die (x near      |
| ``wave_tvalid``, ``wave_tlast``,   |       | 2,804 um).                                   |
| ``wave_tready``                    |       |                                              |
+------------------------------------+-------+----------------------------------------------+
| ``hillas_*``, ``pix_*``            | east  | Along the strip, beside the east-end logic.  |
+------------------------------------+-------+----------------------------------------------+
| ``reg_*``, ``cfg_clk``,            | west  | Along the strip, beside the register port.   |
| ``cfg_rst_n``, ``scan_*``,         |       |                                              |
| ``test_mode``                      |       |                                              |
+------------------------------------+-------+----------------------------------------------+

In the tile the south pins lie on Metal2, with ``clk`` at the middle of the
edge, the cut values, ``tile_index`` and ``feed_*`` west of it, and the reset,
scan and survivor pins east of it. The west and east pins lie on Metal3,
1.68 um apart and centred on the edge, and each east pin is at the same y as
the west pin that it meets, so every crossing is one straight Metal3 wire. At
six lanes each tile has 198 south pins and 60 pins on each of its east and west
edges.


10. Clock tree
==============

The ``clk`` pin sits in gap 3. A scripted trunk in the logic band reaches the
six tile clock pins with equal delay. The strip's registers and SRAMs are
balanced to the mean arrival at the tiles' flops, which is the tile's clock
pin plus the tile's own mean insertion, measured from its clock pin without a
driver as its views are written. ``cfg_clk`` has a small local tree at the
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
error of the tile's views small (section 12.6). The trunk estimates were made
for the planned die of 4,227 um, and the die as placed is 5,264 um wide
(release 1.1), so they are taken again from the built trunk. On the release
1.1 layouts the block's flops are clocked 2.765 to 3.384 ns after the root
at the slow corner, a skew of 0.618 ns, and the skew is 0.416 ns at the
fast corner (``make clock-latency``, run record *Eighth clean sign-off
run*).

The trees are built in three steps at both levels. The tree builder clocks the
registers and clock gates, with leaf clusters of at most eight sinks because of
the kit's fanout limit. The tile's survivor queue entries are placed bit by bit,
so each entry's gate drives 25 registers (33 in release 1.0.2) spread over
the whole queue. Those
gates are placed at the centre of their registers before the tree is built,
and their branches are rebuilt afterwards as one strong buffer beside the gate
and one buffer for each group of at most eight registers. Once the design is
globally routed, every gated branch whose registers arrive more than 80 ps
after the mean of all registers is moved one buffer up the tree, and one that
arrives more than 80 ps early gets a buffer in front of its gate. The tile
tree of the release layouts reaches its flops 1.027 to 1.442 ns after the
tile's clock pin at the slow corner, in the tile flow of run record *Second
clean sign-off run*, whose tile the later clean runs built again exactly.
The tile's sign-off reads a skew of 0.413 ns (run record *Third clean
sign-off run*).

At the top the tree builder's buffers are legalized wherever its branch
points fall, on the tiles, the SRAMs or crowded rows, and some come to rest
far from their loads. From commit 9de6f31 on, every tree buffer but the
root's whose loads' centre lies over 1 mm away is moved to that centre
before the strip is balanced. In run record *Sixth clean sign-off run*, made
before that change, one level-7 buffer was left 1.3 to 1.5 mm from its five
leaf buffers and 40 registers of the results block and the solve were
clocked 4.30 ns after the root at global route; with the move, on the same
placement, the strip's registers were reached 2.975 to 3.741 ns after the
root at global route. A limit of 300 um (commit 1832bac) moved 60 buffers,
the level-3 buffers among them, and the hold buffers and overflows that
followed left the top unroutable, so the move is kept for buffers as far
off as the one that caused the late branch.

At the top the same step judges each gated branch against the whole block:
the strip's registers, the SRAMs' clock pins and each tile's earliest and
latest flop, which the tile's flow records. A branch is late when its mean
is more than 80 ps after the strip's mean or its latest register more than
0.68 ns after the block's earliest pin. It then moves to the input of its
feeding buffer, where that buffer's driver lies within 300 um of the gate,
or else to the net of the free tree within 300 um whose arrival best
cancels the lateness. A gate never moves below another gate, and never onto
the tiles' trunk. The step runs once, because a second pass loaded the same
upper nets again and made the latest branch later. A gate of
``u_results`` that had been moved up a trunk net 2 mm long once arrived
0.2 ns later after routing than global routing estimated, which the reach
of 300 um prevents.


11. Power grid
==============

In the tile, the grid is the Metal1 rails and Metal5 straps that run north to
south across them, and those straps are the tile's supply pins. In the top the
strip has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins,
TopMetal1 straps north to south and TopMetal2 straps east to west.

The straps are listed below.

==============  ===========  ======  ========  ===============================
Strap           Direction    Width   Pitch     Position
==============  ===========  ======  ========  ===============================
Tile Metal5     north-south  2.2 um  57.6 um   VDD 28.8 um from the tile's
                                               west edge, VSS 28.8 um after it
Top TopMetal1   north-south  2.2 um  57.6 um   Over each tile, on the tile's
                                               Metal5 straps
Top TopMetal2   east-west    4.0 um  75.6 um   Across the die
Top Metal5      east-west    2.0 um  12.0 um   Over the SRAMs, across their
                                               Metal4 supply pins
==============  ===========  ======  ========  ===============================

The tile pitch of 921.60 um is 16 strap pitches, so over every tile the
TopMetal1 straps lie on the tile's Metal5 straps and join them along their
length. The TopMetal2 straps are 4 um wide, below the 5 um at which the kit's
wide-line spacing applies.

The supplies are fed at the ends of the TopMetal1 straps on the north and south
edges and of the TopMetal2 straps on the east and west edges, as the chip's grid
will feed them. The top's sign-off configuration names these points as its
power sources. The 3 % static drop is shared as 1.5 % in the tile, fed at its
Metal5 pins, and 1.5 % in the top. On the layouts of release 1.1 the
sign-off command measured 0.058 % in the tile and 0.266 % (VDD) and 0.275 %
(VSS) in the top (run record *Eighth clean sign-off run*), well inside both
shares.


12. Timing budgets
==================

12.1 Reference
--------------

Every port budget counts from the mean clock arrival at the block's own port
registers. The constraints set each port delay with ``at_mean_arrival``, so the
budgets follow the built tree. Section 12.2 gives the top's budgets and
sections 12.3 and 12.5 the tile's. The reference arrivals that chip integration
must align to are stated in *Hillas engine integration notes*, section 3.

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
(about 0.05 ns across a channel), which is 7.10 ns, so that the two insides fit
one cycle. The tile's budgets as built are listed below, with what remains
inside after 220 ps of setup uncertainty. The minimums are the hold budgets
of section 12.5.

+--------------------------------+-----+--------------+-------------+--------------------------+
| Ports                          | Dir | Outside (ns) | Inside (ns) | Reason                   |
+================================+=====+==============+=============+==========================+
| ``feed_*``, ``thr_*``,         | in  | 4.0          | 3.05        | Registers on both sides. |
| ``tile_index``,                |     |              |             |                          |
| ``surv_credit``                |     |              |             |                          |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``surv_valid``, ``surv_end``,  | out | 4.0          | 3.05        | As above.                |
| ``surv_data``, ``surv_room``   |     |              |             |                          |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``rst_n``                      | in  | 4.0          | 3.05        | Reset distribution along |
|                                |     |              |             | the strip.               |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``west_in_*``, ``east_in_*``   | in  | 2.5          | 4.55        | Room for hold repair on  |
|                                |     |              |             | the input side.          |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``west_out_*``, ``east_out_*`` | out | 4.5          | 2.55        | As above.                |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``chain_in_*``                 | in  | 5.6          | 1.45        | The neighbour's add      |
|                                |     |              |             | comes before the pins.   |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``chain_out_*``                | out | 1.6          | 5.45        | The add and the wire     |
|                                |     |              |             | across the tile come     |
|                                |     |              |             | first.                   |
+--------------------------------+-----+--------------+-------------+--------------------------+
| ``scan_en``, ``scan_in``,      | in, | 10.0         | 29.78       | Mode ``shift``.          |
| ``scan_out``                   | out |              |             |                          |
+--------------------------------+-----+--------------+-------------+--------------------------+

The chain budgets add up to 7.2 ns, which covers the 7.10 ns. They were 6.1
and 1.1 ns until the hold budgets of section 12.5 were carried into the
tile's constraints. The chain input then needs about 0.1 ns of delay at the
fast corner, about 0.2 ns at the slow corner, which the 0.95 ns inside could
not give, while the add to ``chain_out_*`` had 0.84 ns to spare in the first
tile built with the budgets (clean tile build of the run record *Clean
sign-off run*), so 0.5 ns moved from the output to the input. The halo budgets
add up to 7.0 ns, 0.10 ns short, so a tile that meets both halo budgets
exactly does not by itself meet the crossing. The crossing is closed in the
top's timing on the tile's views and in flat timing instead. Only a register
beside tile 5's ``chain_out_*`` pins fits the 1.6 ns outside, so the top places
one in the east column.

At the first placement the tile's worst paths are these port budgets, with
``chain_in_*`` and ``rst_n`` the tightest (section 13).

12.4 Chain latency
------------------

Sum j leaves tile 0 on ``chain_out_*`` in cycle 47 + j of the schedule in
section 2.3. Tiles 1 to 5 register it at the ends of cycles 47 + j to 51 + j,
the east-column register at the end of 52 + j and the sums register at the end
of 53 + j. Each sum therefore reaches the top's sums register 7 cycles after
leaving tile 0, within the limit of 8. These cycles are those of the RTL.
``make chain-latency`` measures them in a simulation of one event through the
top's RTL (7 cycles, run record *Eighth clean sign-off run*).

12.5 Tile hold budgets
----------------------

The halo and chain inputs are driven from a neighbour's register across a
channel of 20.16 um, so the data path is short and hold is the risk. Some pair
of neighbouring tiles always parts at the root of the trunk, so the whole trunk
and both tile trees are outside the common clock path. With 5 % derates early
and late, the hold check loses 10 % of one side's trunk and tile insertion. The
trunk's tap mismatch adds to that. The hold budget of ``west_in_*``,
``east_in_*`` and ``chain_in_*`` is derived below, on top of the 50 ps hold
uncertainty. The insertions are the estimates of section 10.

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

The tile's constraints set each minimum input delay to minus the budget of
its group. Sign-off times one corner a session and names it, so each corner
gets its own budget. The flow loads the slow and fast corners in one
session and applies the fast corner's budgets, because hold binds at the
fast corner and the slow corner's path delays are about twice as long. The
timing views are written without the budgets, since the top's own clock tree
and flat timing then judge each crossing as built. Hold is repaired inside
the tile against these budgets, with the shortest delay cell only, because
the chain inputs have little setup slack and the channels hold no cells.

The budgets rest on the insertion estimates of section 10. The top's trunk
as built is longer (tile clock pins at about 2.15 ns at the slow corner and
1.07 ns at the fast corner, run record *Clean sign-off run*), which by the
same rule would give 387 ps and 211 ps. The tile's budgets were not raised
to those figures, because each crossing is timed as built at the top, in
its sign-off on the tile's views and in flat timing (section 13).

12.6 Model match
----------------

A tile's Liberty view folds each port's inside delay and the tile's clock
insertion into one arc. The top derates check arcs differently from flat timing
by about 5 % of that folded delay. With a registered boundary the folded delay
is the insertion (about 1.2 ns) plus a short pin-to-register path, which gives
an error near 60 ps against the 100 ps allowed. ``chain_out_*`` is a delay arc,
which the top derates as flat timing does. The views are written without
derates or a driving cell on the clock, in one session a corner.

The top's port budgets count from the register nearest the mean clock
arrival (section 12.1). Sign-off reads the tiles as their views, so that mean
is over the top's own registers. Flat timing also sees every tile register,
which moved the mean 0.073 ns later at the slow corner in the seventh clean
run and shifted the scan ports' budgets by as much, so the tiles'
``scan_out[0]`` pins read 0.104 to 0.107 ns apart in the two readings, of
which 0.033 ns was the view. ``make flat-timing`` therefore times the flat
design from the registers that the views' reading chose, named to the top's
constraints through ``port_reference``, which no flow stage or sign-off run
sets.


13. Sign-off
============

The levels are ``hillas_tile`` and ``hillas_top``, each with its configuration
in ``signoff/`` that includes the level's locked limits. The modes are ``func``
and ``shift`` and the clocks ``clk`` and ``cfg_clk``. The workload run of the
testbench prints ``FIGURE lanes L`` (read from CAPABILITY over the register
port) and ``FIGURE event_cycles N``, the mean spacing of the Hillas record
transfers from the third record to the last, rounded. The top's goal holds
event_cycles x L / 6 to at most 640.

The cell ceilings are 30,000 in the tile and 32,000 in the top. At the first
placement the tile holds 28,062 cells, within its ceiling, and the top's own
logic 60,470, which misses its ceiling by 28,470 cells. The figures of the
first placement of both levels (run record *First placement of the tile and
the top*) are listed below. Timing is at the slow corner
with 5 % derates, 220 ps of setup uncertainty and ideal clocks, so it is an
estimate until the clock trees are built. Hold is at the fast corner.

=============================  ==========  ==========
Figure                         Tile        Top
=============================  ==========  ==========
Utilization                    57.6 %      51.5 %
Setup WNS, placement           +0.080 ns   +0.005 ns
Setup WNS, global route        -0.018 ns   -0.855 ns
Hold WNS, placement            +0.092 ns   -0.520 ns
=============================  ==========  ==========

The top's hold misses are the SRAMs' ``A_DIN`` pins, which need about 0.83 ns
of hold at the fast corner, and are left to hold repair after the clock tree.
The top's setup TNS on global-route parasitics is -79.5 ns.

The project's own scripts measure the targets that the sign-off command does
not measure. These are utilization, channel widths, pin alignment, clock
latency and skew at both levels, the chain latency, the sum of the two levels'
IR drops, TopMetal2 spacing, flat timing against the tile's views, the scan
shift through every chain, and the four-state reset simulation. ``make
own-checks`` runs them all. The floorplan script checks the outline,
utilization, pin layers, sides and pairs, macro orientation, channels,
keep-outs, scan chains and clock gates on the placed design.
