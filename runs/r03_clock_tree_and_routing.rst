.. ===========================================================================
.. r03_clock_tree_and_routing.rst : first clock tree, routing and GDS
.. ===========================================================================

================================
R03 Clock Tree, Routing and GDS
================================

The placed design went through the clock tree, global and detailed routing,
the ECO stage and the final stage to GDS in about four minutes with four
threads. The figures of each stage, at the aged corner for setup and the
fast corner for hold on ``clk``, are listed below.

=========  ======  ==============  =========  ===========================================
Stage      Time    Setup WNS       Hold WNS   Other
=========  ======  ==============  =========  ===========================================
place      34 s    +0.615 ns       +0.168 ns
cts        28 s    +0.416 ns       +0.100 ns  clock slew 0.571 ns by the flow's estimate
grt        29 s    +0.310 ns       +0.104 ns  262 antenna faults, 0 after 73 diodes
route      37 s    +0.190 ns       +0.084 ns  0 router violations, 0 antenna faults
eco        39 s    nothing to fix
final      23 s    +0.179 ns       +0.089 ns  0 opens
=========  ======  ==============  =========  ===========================================

The ``clk`` tree has 5.2 to 5.4 ns of insertion delay at the aged corner and
0.20 ns of skew between its registers, in 10 to 13 levels. The trunk runs
from a ``clkbuf_16`` beside the pin through a mid-trunk repeater to a root
buffer at the die centre, each segment driving about 0.19 pF.

The sign-off timing groups (slack, electrical, clocks) were then run on this
layout. They failed on four points, listed below with what followed.

================================================  ===========  =================================
Miss                                              Figure       Action
================================================  ===========  =================================
``presetn`` to ``apb_pready`` in shift mode       -1.137 ns    ``apb_pready`` made a register
                                                               cleared by the reset (RTL)
``rst_n`` recovery in shift mode, 37 endpoints    -0.46 ns     the flow times only func; open
``clk`` port skew, 50 of 232 port registers       0.594 ns     open (limit 0.5 ns)
one data pin slew                                 1.009 ns     open (limit 1.0 ns)
================================================  ===========  =================================

The ``presetn`` path ran through the test-mode bypass of the reset
synchronizer straight to the output, which left 1 ns between the 10 ns
bound and the 9 ns output budget. In the functional mode the same pin only
reached the output through a flip-flop's clear arc, which is not a timed
path. The ready flag is now a register cleared by the reset, so both modes
reach the output only through the clear arc.

The own checks found the trunk rule's widths at their defaults in the DEF
and about 28 trunk pieces on met1 and met2, and a global clock skew of 0.92
to 1.13 ns at the aged corner, counted over every register and macro clock
pin. These stand open in the pending list with their figures.
