.. ===========================================================================
.. r07_clock_tree.rst : clock tree built to the plan and balanced routed
.. ===========================================================================

=================================
R07 Clock Tree to the Plan
=================================

The whole sign-off of R04 and the own clock check failed on the ``clk``
tree: 0.985 ns of global skew and 0.580 ns of tree slew at the aged corner
against 0.6 and 0.5 ns, and 62 register clock pins at up to 177 ps at the
typical corner against 150 ps. The tree was planned first (Cavelo-SHP
Specification, section 6) and then built in trials from the same placement
of commit 5438957, each run from the clock tree stage to the final database.

Cause
=====

The own clock check's branch summary on the 5438957 layout showed the
spread in every branch, not only behind the clock gates: ungated registers
arrived from 5.56 to 6.35 ns, the two lane gates' registers at means of
5.93 and 6.20 ns, and the SRAM leaves' capture registers at 171 to 177 ps at
typical. Three causes were read from the reports:

- After the tree was built, 253 of its drivers were raised to ``clkbuf_16``
  for the slew of their long wires. The tree builder had balanced the tree
  with the smaller cells, and the change moved each branch by a different
  amount.
- Each SRAM clock pin shared a leaf with the capture registers of its port,
  a few hundred um from the pin, and that leaf's slew was 0.28 ns at the
  aged corner.
- Routing added 0.14 to 0.48 ns to each register's placed latency, unevenly.
  The placed estimate put the spread at 0.33 ns, the routed extraction at
  0.79 ns.

Trials
======

The trials and their skew are listed below. Placed figures are the flow's
own at the end of the clock tree stage, and routed figures the own clock
check at the aged corner on the final layout.

=====  ==============================================  ===============  ===============
Trial  Change                                          Placed spread    Routed skew
=====  ==============================================  ===============  ===============
base   the flow of commit 5438957                      0.328 ns         0.790 ns
A      no skew on purpose, no raising of drivers       0.353 ns         not routed
B      A, leaves at the SRAM pins, 300 um between      0.598 ns         not checked
       tree cells
C      B with the drivers raised again                 1.131 ns         not checked
D      builder's own SRAM leaves, 0.2 ns slew aim,     0.230 ns         0.594 ns
       six trunk segments, no raising
F      D and the balance on the routed wires           0.230 ns         0.353 ns
=====  ==============================================  ===============  ===============

Trial B put 18 to 20 cells on every path and a latency of 9.5 ns, so the
bound on the distance between tree cells was dropped. Trial C showed that
raising the drivers alone doubled the placed skew. The tool's own evening
of a routed tree, tried once on the 5438957 layout, took its skew only from
1.08 to 0.96 ns by its own measure and was not kept.

Fix
===

The flow now builds trial F (commits e640a03 and 09217fa): the builder keeps
its cell sizes and takes the SRAM clock pins as sinks, aims at 0.2 ns at the
registers, and spends no skew on purpose. The ECO stage balances the routed
tree in two rounds (Specification, section 6.2). An antenna diode on a
clock net is no longer counted as a sink, since one diode on a level-8 net
read as the earliest of all sinks (commit 90ee239).

Results
=======

The own clock check on the final layout of commit 90ee239 gave the
figures below, in func mode. The flow's balance added 515 ``clkbuf_2`` cells
in two rounds and took the flow's own spread from 0.749 to 0.323 ns.

==================================  ==============  ==============
Figure                              R04             R07
==================================  ==============  ==============
``clk`` skew, aged slow             0.985 ns        0.351 ns
``clk`` skew, typical               0.416 ns        0.213 ns
``clk`` skew, fast                  not recorded    0.154 ns
Tree slew, aged slow                0.580 ns        0.463 ns
Worst clock-pin slew, typical       177 ps          120.9 ps
``pclk`` skew, aged slow            0.366 ns        0.187 ns
==================================  ==============  ==============

The sign-off command was then run on the same layout with every layout and
timing check (``--only`` with slack, electrical, clocks, routing, antenna,
placement, macros, grid, structure, equiv, rtl, crossings, sdc,
constrained, exceptions, parasitics, corners, power and ir). All 19
passed. Its figures are below, with R04's for comparison.

==================================  ==============  ==============
Figure                              R04             R07
==================================  ==============  ==============
Setup slack, aged slow              +0.145 ns       +0.217 ns
Hold slack, fast                    +0.027 ns       +0.072 ns
Clock skew (sign-off's measure)     not recorded    0.332 ns
Port skew                           0.594 ns        0.148 ns
Clock-pin slew, typical             177.15 ps       120.94 ps
Power, workload run                 269 mW          269.4 mW
Static IR drop                      1.30%           1.31%
==================================  ==============  ==============

The slack figures are estimates, since the SRAM views are typical only.
The first trial of this flow failed the electrical check on two pins of a
tie-low net that spanned 700 um through two buffers (1.04 ns against
1.0 ns), which the flow's repair cannot see because a tie net carries no
timing. Every load of a tie cell now gets its own tie cell before the
placed repair (commit c18107b). The shift mode was not run separately by
the own clock check in this record, since its clocks differ from func only
in period; the whole sign-off of R08 runs both modes.
