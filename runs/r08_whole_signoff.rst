.. ===========================================================================
.. r08_whole_signoff.rst : whole sign-off of the release layout
.. ===========================================================================

=====================================
R08 Whole Sign-Off of Commit f65b8db
=====================================

A clean clone of commit f65b8db, with an empty build folder, was built by
``make signoff SIGNOFF_FLAGS=--record CORES=10``. It synthesized the RTL,
ran every layout stage to the GDS at four threads, ran the sign-off command
with ``--record`` (which wrote ``runs/signoff.csv``), and then every own
check. The whole target took 5,281 s (88 minutes), of which the design
rule check took 3,740 s.

Verdict
=======

The sign-off command ended with the line below.

::

    SIGNOFF OPEN shp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Each check's line is given below, in the order the command printed them.

===========  ========  ==============================================================
Check        Result    Items or reason
===========  ========  ==============================================================
rebuilt      N/A       no view is listed as rebuilt
frozen       N/A       the configuration freezes nothing
lock         PASS      2 of 2
design       PASS      14 of 14
size         PASS      2 of 2
bench        PASS      16 of 16
structure    PASS      7 of 7
coverage     PASS      3 of 3 (lines 99.85%, branches 99.57%)
antenna      PASS      1 of 1
crossings    PASS      6 of 6
grid         PASS      7 of 7
equiv        PASS      6 of 6
parasitics   PASS      3 of 3
electrical   PASS      19 of 19
slack        PASS      45 of 45
corners      PASS      13 of 13
placement    PASS      4 of 4
exceptions   PASS      3 of 3
constrained  PASS      19 of 19
clocks       PASS      16 of 16
sdc          PASS      23 of 23
macros       PASS      15 of 15
gatesim      PASS      24 of 24
power        PASS      4 of 4
routing      PASS      6 of 6
ir           PASS      2 of 2
mutants      OPEN      1 of 2: 23 of 30 caught (26 needed), control 15 of 20 (14 needed)
rtl          PASS      7 of 7
lvs          PASS      12 of 12
drc          PASS      3 of 3
levels       N/A       no hardened block
goals        PASS      3 of 3
faults       N/A       no fault run is listed
record       N/A       15 figures written to ``runs/signoff.csv``, not compared
===========  ========  ==============================================================

The own checks that followed all passed, and ``make signoff`` ended with
SIGNOFF CHECKS PASSED. Their lines are below.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-utilization    56.0% at the floorplan, 58.0% at the end (59.0% with taps)
check-pins           west 36 and east 130 pins in order
check-xcheck         no unknown control output after reset, on the RTL and the netlist
check-scan           16 chains, 24,455 scan flip-flops, all in chains, shifted through
check-clocks         passes at the aged slow, typical and fast corners in both modes
check-trunk          831 trunk nets, 17,051 pieces, 0 outside the rule
===================  ==================================================================

Figures
=======

The main figures of the run are given below. Slacks and the IR drop are
estimates, because the SRAM views are typical only.

======================================  ===============================
Figure                                  Value
======================================  ===============================
Setup slack, func, aged slow            +0.217 ns
Setup slack, shift, aged slow           +2.370 ns
Hold slack, func and shift, fast        +0.072 ns
Clock skew, sign-off's measure          0.332 ns
Port skew, ``clk``                      0.148 ns (0 of 232 over)
Clock-pin slew, typical                 120.9 ps
``clk`` skew, own check, aged slow      0.351 ns
``clk`` tree slew, own check, aged      0.463 ns
``clk`` skew, typical and fast          0.213 and 0.154 ns
``pclk`` skew, aged slow                0.187 ns
Synthesized cells (sign-off's count)    84,005
Placed cells                            105,998
Standard-cell area                      1.385 mm2
Die                                     3,891.1 x 1,969.3 um (7.663 mm2)
Wire length                             6.19 m, 1,063,363 vias
Power, workload run                     269.4 mW
Static IR drop                          1.31% (23.6 mV)
Closure latency, row clear              167 cycles, 5,090 cycles
======================================  ===============================

The worst paths are listed below, as the slack check reported them.

::

    setup/func/ss_100C_1v60_aged  0.21729 ns  u_label.r2_width[0]$_DFFE_PP_/Q to u_label.r3_half_perimeter[12]$_DFFE_PP_/D
    hold/func/ff_n40C_1v95        0.071629 ns g_lane[1].u_lane.row3_right_rise[0]$_DFF_P_/Q to g_lane[1].u_lane.row4_right_rise[0]$_DFF_P_/D
    hold/shift/ff_n40C_1v95       0.071629 ns the same path

Against R04, setup rose from +0.145 to +0.217 ns and hold from
+0.027 to +0.072 ns.

What stays open
===============

Only the mutant bar is open, at 23 of 30 against 26. The sign-off
command's own proof left every survivor undecided, while the project's
proofs show two of them to change no output (Cavelo-SHP Verification,
section 5). The other five change only timing, order or an outcome that the
specification leaves free. The block is therefore not signed off. The
release bars were run on the same layout afterwards (``--release``), and
their verdict is given in the Cavelo-SHP Release 1.0 document.
