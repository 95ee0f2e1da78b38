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
placement and the clock tree with the pin on the south edge. That trial is
void. The tree's tap cell was set under the name that the grid stage
already used for its well-tap cell, so the grid stage placed 58,400
``clkbuf_16`` where the well taps belong, and the layout had no well taps
and 1.46 mm2 of extra cells. The figures it gave (4.24 to 6.08 ns of
arrival, setup +0.015 to +0.168 ns and hold +0.021 to +0.100 ns after the
stage's repair) are not counted. The CI's early placement check found the
missing taps. The tree's cell now has a name of its own, and the trial is
to be run again.

Two things learnt in that trial hold whatever the taps: with a copy of the
gate for every leaf group the 389 gates became 3,472 copies, since a slot's
registers lie spread over its unit, and standing at the middle level they
became 443. A port gate placed at a macro's centre, where the first script
put a macro pin, drove the pin with 0.93 ns of transition; the script now
takes each pin's own position.

The tree does not yet meet the 5.0 ns aim, and no layout of it has been
routed to the end or signed off.
