.. ===========================================================================
.. r26_release16.rst : layout and sign-off of release 1.6
.. ===========================================================================

=================================
R26 Release 1.6 Layout, Sign-Off
=================================

Release 1.6 mends the measurement lane: a cancel now clears the lane's
read requests and the valid flags of its caliper pipeline, dividers and
row walk, which the lane's stopped clock had kept for the next start
(commit 5356e8d). The RTL change needed a new layout. The flow gained two
scripted steps on the way, both found by the first layouts of the mended
RTL, and the layout that the sign-off judged was built from a clean clone
of commit 72d8096.

1 Layouts of the Mended RTL
===========================

The first layout, from commit 5356e8d with the flow of release 1.5, stopped
at the ECO stage:

::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before
    load for load pin 'input18362/A': net run_data[12] is under dont_touch

Hold repair at the ECO stage had resized the input buffers of 11
``run_data`` ports into delay cells, and the port-buffer step then found a
delay cell on a port's net, which an earlier stage had kept from repair.
The step now releases the net before it inserts the buffer (commit
e471539). The ECO then ended at setup +0.063 ns and hold +0.099 ns, and the
sign-off's placement, routing, slack, power, constraint and exception
groups passed on that layout (recorded in commit 817f043).

The sign-off's clock and electrical groups on the same layout failed the
clock-pin slew at typical:

::

    fail slew/func/tt_025C_1v80: 188.96 ps (at most 150),
         u_boundary.slot_anchor[417]$_DFF_P_/CLK; 6 of 24728 pins over

The pin's gate copy ``clk_tree_01q2q30_tap_out_gate_leaf1736``
(``sdlclkp_2``, two registers 63 um apart) had been sized on estimated
wires, and its routed net, which ran well outside the box of its pins, gave
0.361 ns at aged slow in the own extraction, where the next worst leaf net
gave 0.268 ns. The ECO stage now steps up, before the routed balance, every tree
cell whose net to clock pins passes 0.25 ns at aged slow (commit 458ad29).
That changed 13 cells, and the clock check then failed by a small margin
on a gate of the RTL, which the step had left out by its name:

::

    fail slew/func/tt_025C_1v80: 150.12 ps (at most 150),
         u_boundary.slot_xmax[224]$_DFF_P_/CLK; 4 of 24728 pins over

The own extraction also gave 149.9 ps on ``sdlclkp_4`` gate copies of six
or seven registers, already at their largest master, and stepping up the
cell above such a gate did not lower it. The step now takes the gates of
the RTL as well, and a gate already at ``sdlclkp_4`` gets a copy that takes
the half of its clock pins beyond the median of their spread (commit
113d5be). On the layout of that commit 15 cells stepped up and 19 gates
were split, the worst clock pin at typical fell to 140.5 ps in the own
extraction, and the balance added 446 delay cells. The sign-off's clock and
electrical groups passed on it, and its figures were recorded with
``--record`` over the placement, routing, slack, power, constraint and
exception groups (commit 72d8096).

2 Whole Sign-Off
================

A clean clone of commit 72d8096 in an empty build folder ran ``make
signoff CORES=12`` from 03:35. It built every stage from the kit's
libraries to the GDS (four layout threads, beside the hand-off of R27), and
its synthesized netlist, final netlist and final DEF are byte for byte
those of the working copy (md5 compared). The sign-off command ran from
04:07 to 05:15 and ended ``SIGNOFF FAIL shp (not signed off): 28 passed;
failed: record; open: goals``. The ``record`` check failed on one figure:

::

    fail bench_closure_latency_cycles: 200, recorded as 167 (within 3.34)

The bench figures of ``runs/signoff.csv`` were those of release 1.5, and
the locked testbench now counts from the first offer. They were recorded
again with ``--record`` over the bench and size groups (commit 368b70a:
200 cycles, and 87,764 synthesized cells against 87,945). That run's own
checks were stopped in the scan check, to start the second run; up to
there the utilization, pin order and SRAM port checks had passed and the
four-state reset check had failed (below).

The same clone, updated to commit 368b70a, ran ``make signoff CORES=12``
again. Its layout stages were all up to date by their content stamps, so
the sign-off command started at once, at 05:16:43, and ended at 06:45:27
with the verdict below.

::

    SIGNOFF OPEN shp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Each check's line is given below, in the order the command printed them.

===========  ========  ==================================================================
Check        Result    Items, and seconds from the start of the run
===========  ========  ==================================================================
frozen       N/A       the configuration freezes nothing
rebuilt      N/A       no [[rebuilt]] view is listed
lock         PASS      3 of 3, 0 s
design       PASS      14 of 14, 4 s
size         PASS      2 of 2, 27 s
bench        PASS      16 of 16 (the twelve runs took 75 s in all), 49 s
structure    PASS      7 of 7, 95 s
coverage     PASS      3 of 3 (lines 99.86%, branches 99.58%), 304 s
antenna      PASS      1 of 1, 308 s
crossings    PASS      6 of 6, 332 s
equiv        PASS      6 of 6, 448 s
grid         PASS      7 of 7, 590 s
placement    PASS      4 of 4, 592 s
parasitics   PASS      3 of 3, 689 s
electrical   PASS      19 of 19, 689 s
slack        PASS      45 of 45, 704 s
corners      PASS      13 of 13, 767 s
exceptions   PASS      3 of 3, 1071 s
clocks       PASS      16 of 16 (clock-pin slew at typical 132.15 ps), 1080 s
constrained  PASS      19 of 19, 1081 s
sdc          PASS      23 of 23, 1086 s
macros       PASS      15 of 15, 1375 s
power        PASS      4 of 4, 1618 s
rtl          PASS      7 of 7, 2046 s
routing      PASS      6 of 6, 2138 s
ir           PASS      2 of 2, 2561 s
mutants      PASS      2 of 2 (27 of 30 over all modules, 17 of 20 in control
                       logic), 2660 s
gatesim      PASS      24 of 24, 2758 s
lvs          PASS      12 of 12, 2872 s
drc          PASS      3 of 3, 5318 s
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        OPEN      3 of 4; ``bench_max_closure_latency_cycles`` 200 against 180,
                       on the pending list
faults       N/A       no [[fault]] is listed for this run
record       PASS      17 of 17: every recorded figure of commit 368b70a measured
                       again within its tolerance, 0 s
===========  ========  ==================================================================

3 Own Checks
============

The own checks ran after the sign-off command in the second run, which
ended at 07:22:34 with ``SIGNOFF CHECKS FAILED: check-xcheck``. Every own
check passed but the four-state reset check, whose RTL half failed:

::

    ERROR: rtl/shp_sram_512x32.sv:127: reset_xcheck_tb.dut.u_line_mem.p1_read_meets_write:
           port 1 read in the cycle of a port 0 write to address x
           Time: 15000  Scope: reset_xcheck_tb.dut.u_line_mem.p1_read_meets_write

The new wrapper check was written as a negated conjunction, which the
four-state simulator fails on the unknown addresses of the edges before
the first reset, where the other checks, written as implications, hold.
It fails there, not on a meeting, and the bench prints ``XCHECK PASS`` for
the outputs it judges. The netlist half did not run, since make stops at
the failed half. Commit da34eaf writes the check as an implication from
the two enables. On that commit the four-state reset check passed on the
RTL and on the final netlist of this layout, the sign-off's lock, design
and bench groups passed (the twelve runs took 66 s), and the twelve runs
in Verilator gave the same results as before on both RTLs (Cavelo-SHP
Verification, section 6). The check is simulation-only and synthesis
removes it, so the layout is unchanged.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-utilization    PASS: 56.0% at the floorplan, 58.9% at the end
check-pins           PASS: west 35 and east 130 pins in order
check-xcheck         FAIL on the RTL in R26 (above); PASS on the RTL and on the final
                     netlist at commit da34eaf
check-sram-ports     PASS: ``workload``, ``random`` and ``merge`` on the final netlist,
                     28 ports, 0 faults of any kind
check-scan           PASS: 16 chains with all 24,728 scan flip-flops, their traced
                     lengths equal to the flow's report
check-clocks         PASS at every corner and mode: ``clk`` insertion 3.548 to
                     4.346 ns, skew 0.424 ns and tree slew 0.415 ns at aged slow,
                     ``pclk`` tree slew 0.232 ns, 5,040 ``clk`` tree cells with 446
                     balance cells, none without a load
check-trunk          PASS: no trunk piece outside the rule
check-sram-slew      PASS: 496 pins on 14 macros at every corner and mode, worst
                     0.0375 ns at typical, 0.0277 ns at fast and 0.0664 ns at aged
                     slow, all on ``u_record_mem.u_macro/addr1[7]``
===================  ==================================================================

4 Other Measurements
====================

``make power-groups`` ran on the outputs of the second sign-off run: the
clock rows sum to 45.592 mW (the ``clk`` upper cells 21.991 mW, the leaf
buffers 11.795 and 3.446 mW, the gates and their copies 7.994 mW, the
``pclk`` tree 0.366 mW), equal to the sign-off's ``clock_power_mw``, and
the registers draw 40.813 mW. The stuck-at sample (``make gate-faults``,
``CHECK_THREADS=2``, 32 min) and the gate test-enable check ran in a clean
clone of commit 72d8096 whose final netlist is byte for byte the sign-off's:
50 of 96 faults detected (52.1%; release 1.5: 45 of 96), and 2,618 of
2,618 clock gates with their test enable from ``scan_en``. The ``scan_en``
arrival, measured in the working copy of R27, is 9.78 ns at the latest
``clk`` scan flip-flop (release 1.5: 16.24 ns). A dry run of ``.ci/run`` on a clean clone of
commit 72d8096 with an empty ``HOME`` passed in 30 min 41 s, beside the
first sign-off run.

5 Before and After
==================

The figures of release 1.5 (R24) and release 1.6 are compared in the
release notes, section 3. The closure latency from the first offer is not
a layout figure, and the release notes, section 4, give it.
