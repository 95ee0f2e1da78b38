.. ===========================================================================
.. r23_clock_tree_trials.rst : clock tree power trials of release 1.5
.. ===========================================================================

=====================================
R23 Clock Tree Power Trials, 1.5
=====================================

Release 1.4 (run record R21) spends 72.1 mW of its 192.3 mW workload power
in the clock tree. This record gives the measurements of that tree by level,
the trials of the sizing plan of the Cavelo-SHP Specification, section 6.1,
and the window study of section 6.2. Every trial started from the placed
database of release 1.4, which the trials rebuilt byte for byte (md5 of
``3_place.def``), so the trials differ only from the clock tree stage on.
Each ran the layout stages with four threads in a working copy of the
project with the trial's flow files. The RTL is that of commit e238277 and
the testbench that of release 1.2 throughout.

1 Release 1.4 Tree by Level
===========================

A clean clone of commit 0f56e6f rebuilt the layout of release 1.4. Its
sign-off power run (``signoff run signoff/shp.toml --only power``) gave
192.33 mW, as in R21, and a parasitics run gave the slow and fast SPEF.
``make clock-levels`` then measured the tree on those parasitics, with the
workload's activity at the typical corner. The table is at typical for load
and power and at the aged slow corner for slew. Level 1 is the entry cell,
levels 2 to 6 the H-tree, level 7 the taps and their copies, and levels 8 to
11 the middle cells, leaves, gates and the balance cells among them.

=====  =====  ======================================  ========  ==============  ======  =================  ========
Level  Cells  Masters                                 Fan-out   Pin / wire pF   Slew    Internal / wire /  Total
                                                                                        pin mW             mW
=====  =====  ======================================  ========  ==============  ======  =================  ========
1      1      clkbuf_16                               2         0.016 / 0.166   0.335   0.019 / 0.054 /    0.077
                                                                                        0.005
2      2      clkbuf_16                               2         0.032 / 0.356   0.360   0.036 / 0.115 /    0.162
                                                                                        0.010
3      4      clkbuf_16                               4         0.126 / 0.370   0.267   0.073 / 0.120 /    0.234
                                                                                        0.041
4      16     clkbuf_16                               4         0.505 / 1.183   0.253   0.292 / 0.383 /    0.839
                                                                                        0.164
5      64     clkbuf_16                               1 to 2    0.987 / 2.714   0.391   1.132 / 0.879 /    2.331
                                                                                        0.320
6      125    clkbuf_16                               1 to 4    1.468 / 1.523   0.145   2.157 / 0.493 /    3.126
                                                                                        0.476
7      186    clkbuf_16 (taps and copies)             1 to 8    2.623 / 10.035  0.357   3.341 / 3.251 /    7.442
                                                                                        0.850
8      824    clkbuf_16 122, balance 681,             1 to 8    7.081 / 4.973   0.294   4.291 / 1.538 /    8.028
              sdlclkp_4 21                                                              2.198
9      1,423  clkbuf_16 530, balance 506,             1 to 22   20.919 /        0.278   11.380 / 3.483 /   19.842
              sdlclkp_4 387                                     15.430                  4.980
10     3,000  clkbuf_16 726, balance 279,             1 to 23   37.528 /        0.272   14.930 / 2.659 /   21.897
              sdlclkp_4 1,995                                   32.973                  4.308
11     548    clkbuf_16 321, sdlclkp_4 227            1 to 23   8.707 / 6.255   0.185   4.873 / 1.177 /    7.710
                                                                                        1.659
All    6,193                                                    79.99 / 75.98           42.525 / 14.153 /  71.688
                                                                                        15.010
=====  =====  ======================================  ========  ==============  ======  =================  ========

The balance cells are ``clkbuf_2`` and ``clkdlybuf4s15_2`` or
``clkdlybuf4s25_2``. Internal power is 59% of the tree's. The level sums agree
with the timer's power report for the same cells and with the sign-off's
per-cell power within 0.001 mW. The ``pclk`` tree draws 0.396 mW in 47
cells, and its worst slew is 0.466 ns at level 2, where one ``clkbuf_16``
of the tree builder drives 0.268 pF to seven cells, one of them 866 um away
in the west side channel.

That cell serves the pclk side of the clock domain crossing: the status
synchronizers and the malformed, line and rejected counters of ``u_cdc``,
which placement pulls into the west side channel beside the run port that
feeds them. The side channel is new in release 1.4, which is why the pclk
slew rose from 0.263 to 0.469 ns in that release. Trials B to E give the
tree builder a longest wire of 400 um, and it puts a repeater on that wire.

The registers that no gate serves draw 30.6 mW on the workload, by unit as
below (the clock pin's part from the Liberty CLK tables at each register's
clock activity). Nothing in the RTL changes in this release; the figures are
for a later gating change.

===========  =====  =========  ==============
Unit         Flops  Total mW   Clock pin mW
===========  =====  =========  ==============
label        3,441  16.087     16.049
boundary     1,208  5.740      5.701
dispatch     866    4.151      4.148
read_fabric  384    1.712      1.540
cdc and apb  359    1.316      1.308
desc_out     147    0.723      0.720
others       189    0.895      0.889
All          6,594  30.624
===========  =====  =========  ==============

The gated registers draw 10.249 mW in 18,134 flops, 4.83 mW in each lane.

2 Trials
========

The trials are given below in the order run. The latest arrival and the
spread are the flow's own figures at the aged slow corner over every
register and SRAM clock pin (placement estimates after the clock tree,
global-route estimates after global routing, extracted wires after
routing). The tree power is ``make clock-levels`` on the workload's
activity of release 1.4 at typical, on placement estimates of the stage's
database; on the final cells of release 1.4 that estimate came within 0.6%
of the figure on the sign-off's parasitics.

=====  =========================================  ================  =================  ==========
Trial  Change against the one before              Clock tree stage  Global route       Tree power
                                                                                       at the tree
                                                                                       stage
=====  =========================================  ================  =================  ==========
1.4    release 1.4                                3.472 to 4.296    3.671 to 4.804,    65.67 mW
                                                                    slew 0.547
A      every cell but the entry sized by slew     3.840 to 4.799    4.301 to 5.839,    42.03 mW
       alone (0.21 ns to clock pins, 0.32 ns                        slew 0.561
       between tree cells), taps as before
B      slow stages stepped up to the 90th         3.770 to 4.660    4.215 to 5.331,    43.19 mW
       percentile of their level, pclk longest                      slew 0.491
       wire 400 um
C      the last H-tree cell of each branch is     3.437 to 4.289    3.907 to 4.934,    43.05 mW
       the tap                                                      slew 0.554
D      0.28 ns between tree cells, ``clkbuf_8``   3.395 to 4.102    3.663 to 4.634,
       at least for H-tree cells and taps, no                       slew 0.481
       delay cell on a tap's net
E      a delay cell may stand in front of a       as D              as D
       middle cell that is not alone on its
       tap's net
F      0.32 ns on the nets inside a region, no    3.367 to 4.181    3.712 to 4.884,    42.87 mW
       stage step                                                   slew 0.481
G      F with a cell alone on a tap's net at      as F              as F
       ``clkbuf_8`` at least
H      F with gate copies as middle cells for     3.383 to 4.290    3.703 to 4.891,    36.05 mW
       every gated group, over all regions                          slew 0.516
=====  =========================================  ================  =================  ==========

Trial A cut the tree's power by a third, but a cell sized to its slew limit
runs near that limit and its stage is slower. Its latest arrival rose by
0.5 ns after the tree stage and by 1.0 ns after global routing, to 5.84 ns,
over the 5.0 ns aim, and it was not routed. The latest path of trial B at
global route showed the cause: an H-tree cell sized to ``clkbuf_1`` took
0.52 ns for a 58 um net to a single tap, and the tap, sized to
``clkbuf_4``, 0.65 ns, against 0.33 and 0.41 ns for the ``clkbuf_16``
cells at the same levels of the latest path of release 1.4. The stage step of B took 0.14 ns
back for 1.2 mW. The separate tap of trial C took a whole stage off every
clock path and brought the latest arrival back to that of release 1.4.

The routed trials are compared below, with the own clock check's figures at
the aged slow corner in ``func`` and the sign-off's power run where it was
made.

=================================  ===========  ==========  ==========  ==========  ==========
Figure                             1.4          C           D           E           F
=================================  ===========  ==========  ==========  ==========  ==========
Spread after routing, ns           1.022        1.197       1.039       1.039       1.154
Balance cells                      1,466        613         1,195       531         815
Skew after balance, ns             0.351        0.497       0.453       0.455       0.458
Latest arrival, ns                 4.434        4.572       4.355       4.359       4.743
Worst ``clk`` net slew, ns         0.399        0.448       0.390       0.385       0.416
Antenna load cells on clock nets   0            3           0           0           2
Tree power, final cells, mW        72.08        45.42       48.19       46.46       46.17
Clock rows of the power groups,    72.09        45.62                   46.68
sign-off power, mW
``power_mw``, mW                   192.33       165.77                  166.85
=================================  ===========  ==========  ==========  ==========  ==========

The tree power of this table is ``make clock-levels`` on placement
estimates of the final cells, with both trees, and for release 1.4 on the
sign-off's parasitics; the clock rows are those of ``make power-groups`` on
the sign-off's power run. F's figures other than power are the flow's own.

Trial C came within 0.62 mW of the aim, but failed the own clock check.
The router's antenna repair had put a ``buf_1`` load cell on three clock
nets, where a cell sized to ``clkbuf_2`` stood alone at the end of a long
net (one H-tree net ending on a small tap, and two tap nets ending on a
single balance cell), and the check fails a tree cell that drives nothing.
Its worst clock net slew in the flow's extraction, 0.494 ns on a
``clkbuf_2`` tap's net (0.448 ns in the own check), was also over the
0.45 ns aim, 0.11 ns above the placed estimate. Trial D took both
back with a 0.28 ns limit between tree cells and ``clkbuf_8`` at least for
H-tree cells and taps, but by keeping delay cells off every tap net it put
them in front of leaves instead, 1,195 of them. Trial E allows a delay cell
in front of a middle cell that shares its tap's net, which needs 531. Trial
F kept 0.32 ns on the short nets inside a region and dropped the stage step
to save power, but its wider spread took 815 delay cells, and the antenna
repair put load cells on two tap nets whose only middle cell was small.
Trial G gave such a cell ``clkbuf_8`` at least and counted antenna diodes
out of the rule for delay cells; it needed 883 delay cells, and a leaf's
input reached 0.532 ns after the balance, over the 0.5 ns limit. Neither was
kept.

Trial H put a copy of the gate in front of clock buffer leaves for every
gated group, with the copies standing in for middle cells across regions
and up to 16 tap copies, so that a copy's clock pin, which toggles every
cycle, serves the registers of several regions. It took the gate copies
from 2,245 to 1,008 and the tree power at the tree stage from 42.87 to
36.05 mW. It also gave 846 more nets the trunk rule (1,960 against 1,114),
and the router's repair of their trunk faults diverged: 309 faults after
routing, then 284, 339, 478 and 646 after four rounds. With the tap copies
at the centre of the cells they drive in place of beside the tap, the
latest arrival reached 5.24 ns at global route and the faults went from 276
to 161 and 206. Both runs were stopped in routing. A trial that pooled each
gate's small groups over all regions, with copies still standing in for
leaves, gave 2,256 copies, since each copy's load of 0.05 pF binds before a
region's edge does, and was stopped after the tree stage.

On the routed wires of trials D and E, before the balance, the tap inputs
arrive over 2.553 to 2.993 ns at aged slow and the clock pins 0.86 to
1.66 ns below their taps. The regions with few clock pins have light loads
and the fastest stages, and 44 of the 125 regions arrive more than 0.45 ns
before the latest pin. The 531 delay cells that remain bring those
branches into the window; the H-tree's own spread of 0.44 ns comes from
the routed wires, since release 1.4, whose H-tree is ``clkbuf_16``
throughout, spread its tap inputs over 2.863 to 3.371 ns on the same
measure.

Trial E is kept. Its tree, 46.68 mW in the clock rows of the power groups,
misses the 45 mW aim by 1.68 mW. What limits it is the switching of the
tree's wires and pins (24.9 mW of its 46.0 mW in ``make clock-levels``),
which sizing does not touch, and the 2,630 gates and copies (8.0 mW), whose
clock pins toggle every cycle at any size; the one structure that cut the
copies (trial H) could not be routed within the trunk rule. The release
layout (R24) adds to trial E's flow a port buffer that global routing
places on ``rst_n``; its routed wires differ, it needs 326 balance cells,
and its clock rows draw 45.79 mW, 0.79 mW over the aim.

The sign-off command then ran on trial E's layout with ``--record`` over
the placement, routing, slack, power, constraint and exception groups
(``signoff run signoff/shp.toml --only
placement,routing,slack,power,constrained,exceptions -j 8 --record``, 12 min
13 s). Every group passed, and the figures it wrote to
``runs/signoff.csv`` are setup +0.1966 ns in ``func`` at aged slow, hold
+0.0563 ns at fast in both modes, 166.848 mW of power, 1,367,293 um2 of
cell area and 6,667,638 um of signal wire (release 1.4: +0.2153, +0.0501,
192.325, 1,421,248 and 6,683,110). The release layout's own figures
replaced them before the release bars (R24).

3 Balance Window
================

The window study of the Cavelo-SHP Specification, section 6.2, was made on
the routed database of trial C before its balance, with the extracted
parasitics of both corners. Every setup path at the aged slow corner with
under 0.6 ns of slack (730) and every hold path at fast with under 0.6 ns
(20,621) in ``func`` took the shift that a balance to each window would give
its launch and capture clock pins: each pin was moved up to the window
below the latest arrival, and at the fast corner by 0.35 of that. The worst
setup slack after the balance was -0.038, -0.012, +0.038, +0.057, +0.039
and +0.032 ns for windows of 0.30 to 0.55 ns in steps of 0.05, and the
worst hold slack stayed at +0.101 ns. The study moved single pins rather
than branches, used one ratio between the corners for every master and
looked at ``func`` only (design review E5); the sign-off's slack at every
corner in both modes on the release layout (run record R24) is what judges
the result.

4 Not Done
==========

The trials' own clock checks, trunk checks and SRAM slew checks were run
on C, D and E only. C failed the clock check as above, D and E passed it
at every corner and mode, and C and E passed the trunk and SRAM slew
checks. No trial but the release layout
had a whole sign-off run. The window study is an estimate, as section 3
says.
