.. ===========================================================================
.. r15_clock_tree_trials.rst : first trials of the release 1.3 clock tree
.. ===========================================================================

=====================================
R15 First Trials of the Designed Tree
=====================================

These trials tried the clock tree of the release 1.3 plan (specification,
section 6.1) at the clock tree stage, before any of it was routed to the
end. The figures are the flow's own, at the aged slow corner with estimated
parasitics: the latest and earliest ``clk`` arrival at the 24,532 register
and SRAM clock pins, and the slacks after the stage's repair. Nothing here
was signed off.

Trials on the Release 1.2 Placement
===================================

The first trials read the placed database of R12 (release 1.2 RTL, clean
clone of commit 6e12bef) and ran only the clock tree stage, with the
settings below changed between runs.

==========================================================  ================  ========
Tree                                                        Arrivals (ns)     Spread
==========================================================  ================  ========
Release 1.2: trunk of 350 um segments, tree builder         6.580 to 6.828    0.249
Trunk of 700 um segments, tree builder                      6.008 to 6.203    0.195
H-tree to 32 taps, the builder below each tap               5.664 to 8.541    2.877
H-tree to 16 taps (1,000 um branches), own local trees      4.670 to 5.674    1.004
Same, ``clk`` pin moved to the south channel                4.310 to 5.141    0.831
Same, leaves within 80 um                                   4.285 to 5.217    0.931
==========================================================  ================  ========

The tree builder's trees below the taps took 3 to 5 levels at about 0.45 ns
each, and gated branches got a second tree behind their gate, which gave
the spread of 2.9 ns. Building the local trees by median split took a level
out and kept gated and ungated pins at the same depth. Moving the pin took
one entry stage out of every path (0.6 ns at the taps). The spread that
remains comes from taps whose regions need a second middle level and from
leaves whose load the estimate undercounts (0.64 ns of transition at the
hull memories' data registers), as review finding C3 expected.

Trial of the Release 1.3 RTL
============================

The clock-gated RTL (389 gates in synthesis) was taken through synthesis,
placement and the clock tree with the pin on the south edge (die
3,882.4 x 1,942.1 um, 56.0% utilization).

=================================================  ================  ============  ===========
Tree                                               Arrivals (ns)     Setup (ns)    Hold (ns)
=================================================  ================  ============  ===========
Gate copies as leaves, pins at cell centres        4.242 to 5.901    +0.015        +0.100
Same, after global route                           4.705 to 6.941    +0.138        +0.021
Gate copies at the middle level, pins at the pin   4.368 to 6.077    +0.168        +0.029
=================================================  ================  ============  ===========

With a copy of the gate for every leaf group, the 389 gates became 3,472
copies, since a slot's registers lie spread over its unit. Standing at the
middle level they became 443. The worst transition, 0.93 ns at the line
memory's port 1 clock pin in the first run, came from placing the port gates
at the macros' centres, and went with the pin's own position. In the last
run a middle cell drove one leaf 1.22 ns slowly, so the middle and tap rules
must count the wire to their cells (C3). Setup and hold met after the
stage's repair in every run. The first run stopped in the routed stage's
balance, which could not put a delay cell in front of the tree's own cells;
they are now released from their hold on resizing before it.

The tree does not yet meet the 5.0 ns aim, and no layout of it has been
routed to the end or signed off.
