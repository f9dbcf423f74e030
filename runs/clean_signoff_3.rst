=========================
Third clean sign-off run
=========================

This record covers one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 33352f0 with an empty build folder, started at 00:56 UTC on
2026-12-27. Every layout stage ran at eight threads. Against the commit of
*Second clean sign-off run* (841e76f) it differs in four things: the final
stage's clock fanout split leaves antenna diodes out of its load count
(``flow/scripts/clock_nets.tcl``), ``make signoff`` runs the IR sum after
the top's sign-off, the failing case of ``flat-timing`` looks for its miss
in setup or hold, and the top's sign-off configuration sets the kit's extra
DRC rules aside, as its release does (section *Extra DRC rules*). The
pending list was empty.

Tile
====

The tile came out exactly as in *Second clean sign-off run*: every stage's
database has the same size, and the sign-off figures are equal to the last
digit. Its sign-off, run beside the top's build, ended in SIGNOFF PASS with
27 groups passed and the rest not applicable (lock, frozen, macros, rebuilt,
levels, faults, record). ``signoff run --release`` on the same layout, run
beside the top's build into its own folder, ended in SIGNOFF PASS with 28
groups passed (the record compared).

=============================  ==================================
Figure                         Result
=============================  ==================================
Setup, slow                    +0.112 ns (``chain_in_sum[43]`` to
                               ``u_chain.link_sum[43]``)
Hold, fast                     +0.052 ns (``u_queue.g_entry[11].word[24]``
                               to ``u_queue.g_entry[14].word[24]``/SCD)
Output setup, output hold      +0.650 ns slow, +0.141 ns fast
Clock skew, port skew          0.413 ns, 0.235 ns at slow
Mutants                        28 of 30 (93.3 %), 20 of 20 control
Coverage                       100 % lines (522) and branches (172)
IR drop                        0.055 % VSS, 0.055 % VDD
Power                          24.4 mW
Placed cells, cell area        30,483, 560,385 um2
drc, lvs, gatesim              pass (gatesim 12 of 12)
=============================  ==================================

Top
===

The top was built on that tile in 3 h 52 min (tile sign-off alongside).
Every stage through the route stage came out equal to the second clean
run: the same database sizes, and the same placement, balance and global
route figures (block estimate 1.095 ns before the balance and 0.641 ns
after it, strip delays 0, trunk delays 12, -0.255 ns setup and 185
overflows at global route). The final stage is where the fix acts::

    CLOCK fanout buffers added 0          (4 in the second clean run)
    worst slack max -0.011, min -0.109    after round one (was -0.313, -0.377)
    ECO round2 nets rerouted 2507         220 hold buffers
    ROUTE antenna violations 33, 5, 1, 0  after the three antenna rounds
    worst slack max -0.043, tns -0.107    end of the final stage
    worst slack min +0.033

The routed ECO stage then found no gate enable to move and no unrouted
buffer, sized 19 cells on the six setup endpoints under 0.06 ns, rerouted
112 nets, and ended with no antenna, slew or capacitance violation::

    worst slack max 0.077
    worst slack min 0.010

These figures are equal to those of the same final stage and ECO run on the
second clean run's routed database outside ``make`` (the ECO there at six
threads), whose ``signoff run --only slack`` gave +0.077 ns and +0.010 ns.

The global router's incremental runs in the final stage wrote their
congestion report twice to a file with an unreadable name in the project's
root (both clean runs show it), so the hand-off manifest counts two paths
that differ from the commit. The files are the router's overflow lists of
one net (``net20179``, one unit of horizontal overflow), not design data.

Top sign-off
============

The top's sign-off ended in ``SIGNOFF PASS hillas_top: 29 passed; not
applicable: lock, frozen, rebuilt, faults, record``. The lock group is not
applicable in the clone, which has no copy of the lock beside it; CI
compares the lock. The figures of the run are listed below.

=============================  ==================================
Figure                         Result
=============================  ==================================
Setup, slow                    +0.077 ns (``u_results.u_solve``
                               ``.wide_abs_cuv`` to ``work1[71]``),
                               61,926 timed endpoints
Hold, fast                     +0.010 ns (``u_outbuf.u_sram_out_1``
                               ``.pin_data[13]`` to the SRAM's
                               ``A_DIN[13]``); +0.057 ns at slow
Output setup, output hold      +1.272 ns slow, +0.165 ns fast
Port skew                      0.267 ns ``clk`` at slow (limit 0.5)
Electrical                     no pin over; worst slew an SRAM's
                               ``A_DIN[9]`` 0.577 ns against 0.595,
                               worst load ``A_DOUT[13]`` 63.0 fF
                               against 64
Mutants                        26 of 30 (86.7 %), 15 of 20 control
                               (75 %), the survivors of the review
                               table
Coverage                       99.7 % lines (1,833 of 1,838) and
                               branches (734 of 736)
gatesim                        10 of 10
IR drop                        0.283 % VDD, 0.297 % VSS at the 469
                               generated feed points
Power                          215.4 mW on the workload (typical)
Cell area, die                 1,215,000 um2, 8,036,700 um2
drc, lvs                       pass (drc on the kit's main rules,
                               1,946 s; lvs 1,778 s)
levels, goals                  pass (the tile's run passed; die
                               within 8,040,000 um2)
=============================  ==================================

``make handoff``'s fresh timing session on the hand-off set read the same
worst setup and hold at every level, mode and corner as sign-off (tables in
the integration notes).

Own checks
==========

The project's own checks ran beside the top's sign-off. Each failing case
failed as it should. One check failed on the good layout by time-out:
``scan-flush`` of the top stopped at its limit of 900 s (``SCAN FAIL:
time-out after 900 s``), while the top's sign-off, the other checks and a
``signoff run --release`` of the top, started beside them at the lowest
priority, loaded the machine to about 30 runnable processes on 15 cores. In
the second clean run the same flush passed in 689 s. So ``make signoff``
ended with status 1. The flush was then run again alone on the same
layouts (``make scan-flush``, nothing rebuilt, with the top's release
check still running beside it at the lowest priority): both levels passed,
the top's 16 chains in 3,678 cycles and 614 s. The time-out is now 1,800 s
(``scripts/scan_flush.sh``, after the release commit).

======================  ==============================================
Check                   Result
======================  ==============================================
``flat-timing``         7,224 tile-port paths within 100 ps, worst
                        -0.055 ns (``u_tile_2/surv_data[29]``, setup
                        slow)
crossing hold (flat)    halo and chain inputs +0.362 ns fast
                        (``u_tile_1/east_in_bright``), +1.032 ns
                        slow; any tile input +0.191 ns fast
                        (``u_tile_1/feed_valid``), +0.590 ns slow
``clock-latency``       pass: block 3.514 to 4.178 ns, skew 0.663 ns
                        slow, 0.324 ns fast; tiles 0.413 ns
``scan-flush``          tile pass (2 chains, 2,602 cycles, 40 s); top
                        time-out in the run, pass
                        when run again (16 chains, 614 s)
``tm2-spacing``         pass at both levels
``check-floorplan``     pass: tile 58.7 %, top 51.9 % of its own area
``floorplan-report``    tile 64.5 % after the tree, 64.7 % routed; top
                        58.0 % and 58.8 %
``chain-latency``       7 cycles (limit 8)
``fourstate``           pass
``power-sources``       pass, 469 feed points
``ir-sum``              pass: VDD 0.338 %, VSS 0.352 % (tile 0.055 %
                        and top 0.283 % / 0.297 %, limit 3 %)
======================  ==============================================

The clock-latency failing case failed as it should (tile skew 1.001 ns over
0.5 on the slowed copy).

Release checks
==============

``signoff run --release`` ran on the run's layouts, each into its own
folder. The tile's, run beside the top's build once the tile's sign-off had
written its record, ended in SIGNOFF PASS with 28 groups (the record
compared, the extra rules left out as the release leaves them out over
10,000 cells). The top's first release run, started beside the top's
``--record`` sign-off, failed only its record group: it compared the run's
figures with the top's last recorded ones, those of *Routed ECO at both
levels* on the 133-row die (the second clean run's top sign-off never
ended), since this run had not yet written its own (``die_area_um2: 8.0367e+06, recorded as 8.3123e+06``,
and ``excepted_endpoints: 17218, recorded as 17226``). It was run again once
the record was written, and ended in ``SIGNOFF PASS hillas_top: 30 passed;
not applicable: lock, frozen, rebuilt, faults`` (record 19 of 19). Both
release runs used the commands of ``make release``, each started by hand.

Extra DRC rules
===============

The kit's extra rules took most of the top's sign-off time in the second
clean run: eight of drc's nine parts had ended about 50 minutes after the
drc started, and the ninth, which the kit's deck runs on one thread
(``extra0``), ran on for about two hours. ``signoff run --release`` of a
block over 10,000 cells leaves the extra rules out, and the configuration
key ``[decks] extra_rules = false`` does the same on every run, with a note.
The top's configuration now sets it, so this run's top drc covers the main
rules only. ``make drc-extra`` runs the drc group with the extra rules, from
a generated copy of the configuration without that key, into a folder of
its own; it is not part of ``make signoff``, and did not run on this run's
GDS.

The extra rules did run, with the main ones, on the layout that the same
final stage and routed ECO made from the second clean run's routed database
(streamed by the recipe of ``make``; the ECO there ran at six threads, and
its slack was the same as this run's). That drc group passed, all nine parts
with no marker, in 6,890 s, of which ``extra0`` took 1 h 55 min::

    PASS  drc          3 of 3 items passed, 6890 s
        note: black boxes, not checked inside: hillas_tile (passed in build/flow/signoff_tile/report.json)

On the tile, whose sign-off keeps the extra rules, drc passed in 678 s.

After the run, ``make drc-extra`` ran on this run's top GDS (sha256
4f7aa40e..., the ``hillas_top.gds`` of the release manifest), at the lowest
priority beside the next clean run. The drc group passed with the extra
rules, all parts with no marker, in 7,831 s (``extra0`` from 07:15 to 09:21
UTC), and the project's judgement passed (``DRC_EXTRA PASS 6 extra parts,
drc group passed``); excerpt in ``runs/drc_extra_release_1_0.txt``.

Wall time
=========

Wall times from ``build/flow/signoff_times.txt`` and the stages' logs:

==================================  ===========  ==========================
Part                                Time         Ended (UTC)
==================================  ===========  ==========================
tile to GDS and views               39 min 36 s  01:35:51
tile sign-off beside the top build  3 h 51 min   05:27:50
  top placement (synthesis on)      11 min
  clock tree and balance            12 min
  global route                      14.5 min
  detailed route                    61 min
  final stage (repair, antennas)    1 h 51 min
  routed ECO, GDS                   22 min
top sign-off, own checks, hand-off  36 min 57 s  06:04:47
IR sum                              under 1 s    06:04:47
whole ``make signoff``              5 h 8 min
==================================  ===========  ==========================

The top's sign-off took about 33 minutes without the extra rules (drc
1,946 s of it) against over two hours in the second clean run. The final
stage is now the longest part, and its three antenna rounds alone took
about 50 minutes.

Margins and what would be tried next
====================================

The worst path of each class at sign-off is listed below (the top's from
the hand-off read-back, which equals sign-off's slack group).

==============================  ===========  ==================================
Class                           Slack (ns)   Path
==============================  ===========  ==================================
tile setup, slow                +0.112       ``chain_in_sum[43]`` to
                                             ``u_chain.link_sum[43]``
tile hold, fast                 +0.052       ``u_queue.g_entry[11].word[24]``
                                             to ``g_entry[14].word[24]``/SCD
top setup, slow                 +0.077       to ``u_results.u_solve.work1[71]``
top hold, fast                  +0.010       to ``u_outbuf.u_sram_out_1``
                                             ``.u_macro/A_DIN[13]``
tile crossing hold, fast        +0.191       ``u_tile_1/feed_valid`` (flat);
                                             +0.362 on a halo or chain input
tile crossing hold, slow        +0.590       ``u_tile_2/surv_credit`` (flat)
model against flat              -0.055       ``u_tile_2/surv_data[29]``, setup
                                             slow, of the 100 ps allowed
==============================  ===========  ==================================

The top's hold margin is the thinnest: +0.010 ns on the write data of a
survivor SRAM at the fast corner. The final stage repaired hold with a
margin of 0.04 ns and ended at +0.033 ns; the routed ECO's setup sizing (19
cells) then took the worst hold to +0.010 ns, and the flow read the same
figure as sign-off, so the margin was known before sign-off and not lost in
extraction. What would be tried next, in order:

- Repair the SRAM data pins' hold in the routed ECO stage against a margin
  of its own (0.03 ns), with delay cells on the pin nets only, before the
  setup sizing; the write data have about 5 ns of setup slack.
- Find why the strip's tree grew by 0.44 ns between the first and second
  clean runs (the tile's insertion or the strip's own branches), since a
  shorter tree leaves the SRAM clocks less far ahead of the tiles.
- Halve the final stage's time (1 h 49 min, most of it in three antenna
  rounds that each rerun the detailed router over the whole top) by routing
  only the nets that the diodes touch, as the repair rounds do.
