.. ===========================================================================
.. r11_release.rst : release bars of release 1.1
.. ===========================================================================

=================================
R11 Release Bars, Commit b0860a3
=================================

Commit b0860a3 holds the RTL and layout of release 1.0 and the testbench,
cases and records of release 1.1. The release bars were run by ``make
signoff SIGNOFF_FLAGS=--release CORES=10`` in the build folder of the clean
build of release 1.0 (R08 and R10). Every stage's content stamp matched, so
no stage was redone, and the layout judged is that of commit f65b8db. The
sign-off command then ran with ``--release``, followed by every own check.
Before the run, ``signoff run signoff/shp.toml --only bench --record``
renewed the bench's figures in ``runs/signoff.csv``, since the worst marked
closure latency had moved from 167 to 179 cycles with the new cases.

Verdict
=======

The sign-off command ended with the line below.

::

    SIGNOFF PASS shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each check's line is given below, in the order the command printed them.

===========  ========  ===================================================================
Check        Result    Items, and seconds from the start of the run
===========  ========  ===================================================================
rebuilt      N/A       no view is listed as rebuilt
lock         PASS      2 of 2, 0 s
frozen       N/A       the configuration freezes nothing
design       PASS      14 of 14, 3 s
size         PASS      2 of 2, 20 s
bench        PASS      16 of 16, 27 s
structure    PASS      7 of 7, 74 s
coverage     PASS      3 of 3 (lines 99.85%, branches 99.57%), 91 s
antenna      PASS      1 of 1, 243 s
crossings    PASS      6 of 6, 260 s
grid         PASS      7 of 7, 284 s
equiv        PASS      6 of 6, 364 s
placement    PASS      4 of 4, 454 s
macros       PASS      15 of 15, 481 s
parasitics   PASS      3 of 3, 485 s
electrical   PASS      19 of 19, 486 s
slack        PASS      45 of 45, 506 s
corners      PASS      13 of 13, 531 s
exceptions   PASS      3 of 3, 796 s
constrained  PASS      19 of 19, 799 s
clocks       PASS      16 of 16, 801 s
sdc          PASS      23 of 23, 802 s
gatesim      PASS      24 of 24, 914 s
routing      PASS      6 of 6, 968 s
power        PASS      4 of 4, 1,024 s
mutants      PASS      2 of 2: 26 of 30 caught (26 needed), control 15 of 20 (14 needed), 1,183 s
ir           PASS      2 of 2, 1,209 s
rtl          PASS      7 of 7, 1,560 s
lvs          PASS      12 of 12, 1,898 s
drc          PASS      3 of 3, 3,659 s
levels       N/A       no hardened block
goals        PASS      3 of 3, 0 s
faults       N/A       no fault run is listed
record       PASS      17 of 17: 17 figures within 2% of ``runs/signoff.csv``, 0 s
===========  ========  ===================================================================

The whole target took 4,928 s (82 minutes), of which the design rule
check took 3,659 s. The own checks that followed all passed, and ``make
signoff`` ended with SIGNOFF CHECKS PASSED. Their lines are below.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-utilization    56.0% at the floorplan, 58.0% at the end (59.0% with taps)
check-pins           west 36 and east 130 pins in order
check-xcheck         no unknown control output after reset, on the RTL and the netlist
check-scan           16 chains, 24,455 scan flip-flops, all in chains, shifted through
check-clocks         ``clk`` skew 0.351, 0.213 and 0.154 ns and tree slew 0.463 ns at
                     the aged slow corner; ``pclk`` skew 0.187 ns; passes at every
                     corner in both modes
check-trunk          831 trunk nets, 17,051 pieces, 0 outside the rule
===================  ==================================================================

Worst Paths
===========

The worst setup path is in the ``func`` mode at the aged slow corner, and
the worst hold path in both modes at the fast corner, as below. Both are
those of R08 and R10, on the same layout.

::

    Startpoint: u_label.r2_width[0]$_DFFE_PP_
    Endpoint: u_label.r3_half_perimeter[12]$_DFFE_PP_
    Path Group: clk
                                           15.6226   data arrival time
                                           15.8399   data required time
                                            0.2173   slack (MET)

    Startpoint: g_lane[1].u_lane.row3_right_rise[0]$_DFF_P_
    Endpoint: g_lane[1].u_lane.row4_right_rise[0]$_DFF_P_
    Path Group: clk
                                            2.4241   data arrival time
                                            2.3524   data required time
                                            0.0716   slack (MET)

Figures
=======

The run's main figures are listed below.

::

    bench_closure_latency_cycles=179 bench_row_clear_cycles=5090 synth_cells=84005
    die_area_um2=7.6627e+06 core_area_um2=7.4154e+06 cell_area_um2=1.3848e+06
    wire_length_um=6.1891e+06 power_mw=269.39 period_ns=10 setup_slack_ns=0.21729
    hold_slack_ns=0.071629 timed_endpoints=1.3931e+05 exceptions=10
    excepted_endpoints=8072 max_delays_ns=10

The worst slew at an SRAM address or mask pin, which the kit's views
characterize only up to 0.04 ns, was 0.682 ns at the aged slow corner,
0.376 ns at typical and 0.256 ns at the fast corner, each at ``addr1[3]``
of the line memory (the timing check's slew reports).

Not Checked
===========

The run judges the twelve testbench runs. The closure latency cases that
miss the bound of 180 cycles are not among them (Cavelo-SHP Verification,
section 5.4), so the bench, goals and record figures do not show them. The
layout was not rebuilt from a clean clone for this run; R08 did that for
the same layout.
