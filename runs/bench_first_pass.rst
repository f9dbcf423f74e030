=====================================
Top-level bench on the integrated RTL
=====================================

The self-checking bench was first run on the integrated RTL with
``signoff run signoff/hillas_top.toml --only design,bench``. All five runs
failed, and then the mutant check failed before it drew a mutant. Three
causes were found, one in the bench and two in the RTL. After the fixes every
run passes on the RTL and on the design as Yosys reads it.

The first failures were these::

    fail run/test=workload: BENCH FAIL, after: ERROR cycle 47606: pixel word 0 of
    event 0 (epoch 0): got 98f00dde last 0, expected a0f00dde last 0
    fail run/test=resets,seed=1: BENCH FAIL, after: ERROR cycle 51751: core reset
    at offset 9: PICTURE 00000258, new 0000fda7

Causes and fixes
================

Stimulus race in the bench. The source task set ``wave_tdata`` by a
non-blocking assignment after waiting for a clock edge, and Verilator 5.046
applied it before the design's flops sampled that same edge. Every beat reached
the design one cycle early, so peak times read one lower, the first window was
never seen and a beat was lost at each pause. Every input that a task drives
now reaches the design 50 ps after the task sets it. No check was changed.

Credit overflow in the collector. Each stage handed its tile credits up to its
own queue depth (8 to 22), and the tile's three-bit credit counter wrapped at
depth 16. Tile 2 then stopped sending, its ``surv_room`` stayed low from row 22
and the input locked up. Credits outstanding are now capped at the tile's four.

Front-end reading. The mutant check simulates the RTL as the slang front end
of Yosys reads it. It gave a static function called from two processes one set
of variables, which joined the cut's core and survivor row selects, and it
turned the tile's slot flop, which only its reset assigned at six lanes, into
an undefined constant, so no event thresholds loaded. The functions are
automatic, and the slot flop has a functional assignment.

The resets run also failed on a rule that the specification had not settled.
The specification now states that a core reset returns the register file to
its reset values, so a write whose access overlaps a core reset leaves its
register at the reset value or at the written value, and the bench checks that.

Results
=======

The results before and after are given in the table below.

========================  ====================  ============================
Check                     First run             After the fixes
========================  ====================  ============================
bench                     0 of 5 runs pass      5 of 5 runs pass
event_cycles              656 (input stalls)    640
mutants, no mutant on     fails on every run    passes, mutants drawn
coverage                  not run               99.7 % lines, 99.7 % branches
========================  ====================  ============================

The mutant score and its survivors are in the README's table.
