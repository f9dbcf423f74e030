=======================================================
Tile closure on sign-off parasitics and balanced clocks
=======================================================

The tile of *Tile rebuild after the read path change* failed sign-off on
setup (-0.406 ns), hold (-0.021 ns), five slew pins and the port clock skew
(0.424 ns against 0.3 ns), while the flow's own figures had shown setup
within 1 ps. This record covers the changes that followed and the tile they
gave. All stages ran on seven or eight threads.

Parasitics
==========

Sign-off extracts with the kit's rules and scales wire capacitance by 1.12 at
the slow corner and 0.88 at the fast corner. The flow had used nominal
capacitance, so the survivor queue's head select, a ``sg13g2_nor3_1`` driving
143 fF, was 0.4 ns worse at sign-off than in the flow. The flow now scales
every estimate (``set_layer_rc -corner``) and every extracted SPEF alike, and
the tile views read the scaled SPEF of their corner.

The final stage repairs in two rounds with a reroute after each: buffering
and sizing on the routed wires, then sizing and hold on a fresh extraction,
and a third round on slew and capacitance where the antenna rounds broke a
limit. The first version extracted inside the stage, which drops the
router's patches. Its tile failed sign-off's routing check with 8,610
minimum-area errors on Metal2 and 1,068 on Metal3, so the stage now extracts
a saved copy in a process of its own.

Clock tree
==========

The queue's 42 entries are placed bit by bit, so each entry's clock gate
drives 33 registers spread over the whole queue. The tree builder gave those
branches three buffer levels on long wires and underrated them, and the
entries arrived last (up to 1.952 ns at sign-off against a mean of 1.528 ns).
Three changes were made:

* Each queue gate is placed at the centre of its registers before the tree
  is built, and its branch is rebuilt afterwards as one ``sg13g2_buf_16``
  beside the gate and one ``sg13g2_buf_8`` for each group of at most eight
  registers.
* A stage between the tree and global routing routes the design, compares
  the mean arrival of every gated branch with the mean of all registers, and
  moves a branch that is more than 80 ps late one buffer up the tree, or pads
  one that is more than 80 ps early. Two passes are made.
* Registers that the builder left on an upper-level net, far from its
  buffer, are moved to a leaf below the same net. Clock gates are left where
  the builder hung them, because a gate moved to a leaf put 44 of the top's
  registers 1.4 ns late.

The clock figures of each stage at the slow corner are given below (flow
figures, scaled parasitics).

===========================  =========  ========  ========  ========
Stage                        Min (ns)   Mean      Max       Skew
===========================  =========  ========  ========  ========
Tree built                   1.271      1.415     1.511     0.240
Queue branches rebuilt       1.274      1.431     1.600     0.325
Global route, before balance 1.277      1.449     1.618     0.341
After two balance passes     1.342      1.498     1.636     0.294
Global route stage           1.342      1.498     1.657     0.314
Final                        1.227      1.403     1.604     0.377
Previous tile, final         1.299      1.488     1.878     0.579
===========================  =========  ========  ========  ========

The first balance pass moved 16 gated branches up and the second two.

Stage figures
=============

The figures of each stage are given in the table below, from the flow's
own timing on scaled parasitics.

==============  ============  =========  ==========
Stage           Setup WNS     Hold WNS   Cells
==============  ============  =========  ==========
Placement       +0.040 ns     +0.091 ns  28,466
Clock tree      -0.020 ns     +0.029 ns  30,031
Global route    -0.043 ns     +0.045 ns  30,066
Final           -0.008 ns     +0.054 ns  66,014 [1]
==============  ============  =========  ==========

[1] Fill cells included. The design area is 556,157 um2 at 64 %
utilization.

The final stage rerouted 107 nets in its first round and 2 in its second,
placed diodes on two antenna nets, and ended with no slew or capacitance
violation in the flow's own check.

Sign-off
========

``signoff run signoff/hillas_tile.toml --record`` on this tile ended with 25
groups passed, slack and mutants open and the record row then stale::

    OPEN  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.056262 ns (at least 0),
          chain_in_sum[0] to u_chain.link_sum[0]$_DFF_PN0_/D; 1 of 9471 endpoints miss
    OPEN  mutants      1 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      10 of 10 items passed

The figures before and after are given in the table below.

==========================  ===============  ===============
Figure (sign-off)           Previous tile    This tile
==========================  ===============  ===============
Setup WNS, slow             -0.406 ns        -0.056 ns
Failing setup endpoints     9                1
Hold WNS, fast              -0.021 ns        +0.054 ns
Slew pins over              5                0
Clock skew, slow            0.579 ns [1]     0.377 ns
Port skew, slow             0.424 ns         0.201 ns
Mutants, all / control      80 % / 90 %      83.3 % / 100 %
Power, workload             24.2 mW          24.5 mW
==========================  ===============  ===============

[1] The flow's own figure; sign-off read 0.62 ns on the same layout.

The one setup miss is an input path with the tightest port budget
(``chain_in_*`` at 6.1 ns), whose capture register is clocked 0.2 ns before
the mean arrival that the budget counts from. It stays in the pending list.
The mutant survivors are argued in the same list.
