.. ===========================================================================
.. r04_whole_signoff.rst : the first whole sign-off of the routed layout
.. ===========================================================================

=========================
R04 Whole Sign-Off
=========================

A clean clone of commit 2a44a2d was built to GDS and the whole sign-off was
run on it with ``--record``, followed by every own check. Before the run
two faults of the flow were mended: a tie cell at a row end got a fill
cell outside its row (placement check), and each SRAM leaf buffer shared
its name with its net, which stopped the netlist reader of the crossing and
equivalence checks.

The verdict was SIGNOFF FAIL with 26 checks passing (lock, design, size,
bench, coverage, structure, antenna, grid, equiv, crossings, placement,
parasitics, electrical, slack, corners, macros, exceptions, constrained,
sdc, gatesim, power, routing, ir, rtl, lvs and drc). The main figures are
below.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Setup slack, worst mode and corner     +0.145 ns
Hold slack                             +0.027 ns
Die                                    3,891.1 x 1,969.3 um
Core                                   3,850.7 x 1,925.8 um
Standard-cell area                     1.400 mm2
Macro area                             2.915 mm2
Utilization at the end                 59.2% (sign-off count)
Power, workload run                    269 mW
Static IR drop                         1.30% (23.3 mV)
=====================================  ==========================

The misses, each listed in the pending list, are the clock-pin slew at the
typical corner (177.15 ps against 150 ps on 62 of 24,455 pins, worst at a
labeling capture register), the mutant bar (22 of 30) and the six-lane
row-clear goal. The own checks passed for utilization (56.0% at the
floorplan, 58.2% at the end), pin order, the four-state reset run and the
scan shift through all 16 chains. The clock check failed on ``clk`` global
skew of 0.985 ns and tree slew of 0.580 ns at the aged corner, and the trunk
check on 5,362 pieces, mostly at the default width.

Commit 5438957 then gave the trunk rule real widths and spacings, timed the
shift-mode reset bypass and delayed early port leaves. Its sign-off timing
run (slack, electrical and clocks only) passed slack and electrical, took
port skew from 0.594 to 0.289 ns, and the trunk check from 5,314 to 170
faults, but the typical clock-pin slew stayed over its limit at 171.2 ps. A
whole sign-off of that layout has not been run.
