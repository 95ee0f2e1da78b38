.. ===========================================================================
.. r12_release.rst : release bars of release 1.2
.. ===========================================================================

=================================
R12 Release Bars, Commit 6e12bef
=================================

Commit 6e12bef holds the RTL of release 1.2 (frozen at commit 5039ddb),
its testbench and cases, and the layout flow of commit 3e5762a: nothing
that the layout is built from changed between the two commits. A clean
clone of commit 6e12bef in an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release CORES=10``, which rebuilt every stage from the
kit's libraries to the GDS, ran the sign-off command with ``--release`` and
then every own check. The figures that the ``record`` check compares had
been recorded from the same layout, built earlier from a clean clone of
commit 3e5762a, by ``signoff run --only ... --record`` (commits 3f1431b and
549c017).

Verdict
=======

The sign-off command ended with the line below.

::

    SIGNOFF PASS shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each check's line is given below, in the order the command printed them.

===========  ========  ===================================================================
Check        Result    Items, and seconds from the start of the run
===========  ========  ===================================================================
frozen       N/A       the configuration freezes nothing
rebuilt      N/A       no view is listed as rebuilt
lock         PASS      2 of 2, 0 s
design       PASS      14 of 14, 3 s
size         PASS      2 of 2, 30 s
bench        PASS      16 of 16, 41 s (the twelve runs took 56 s in all)
structure    PASS      7 of 7, 91 s
coverage     PASS      3 of 3 (lines 99.86%, branches 99.58%), 176 s
antenna      PASS      1 of 1, 358 s
equiv        PASS      6 of 6, 440 s
crossings    PASS      6 of 6, 554 s
grid         PASS      7 of 7, 664 s
placement    PASS      4 of 4, 749 s
parasitics   PASS      3 of 3, 959 s
electrical   PASS      19 of 19, 960 s
slack        PASS      45 of 45, 976 s
corners      PASS      13 of 13, 1,011 s
gatesim      PASS      24 of 24, 1,404 s
power        PASS      4 of 4, 1,416 s
exceptions   PASS      3 of 3, 1,471 s
clocks       PASS      16 of 16, 1,475 s
constrained  PASS      19 of 19, 1,475 s
sdc          PASS      23 of 23, 1,477 s
ir           PASS      2 of 2, 1,655 s
routing      PASS      6 of 6, 1,695 s
macros       PASS      15 of 15, 1,696 s
mutants      PASS      2 of 2: 26 of 30 caught (26 needed, 1 more proved equivalent),
                       control 16 of 20 (14 needed; 2 proved equivalent, 1 set aside),
                       1,943 s
rtl          PASS      7 of 7, 2,696 s
lvs          PASS      12 of 12, 3,345 s
drc          PASS      3 of 3, 7,566 s
levels       N/A       no hardened block
goals        PASS      3 of 3: closure latency 167 (at most 180), row clear 5,090 (at
                       most 5,120), die area 7.7336e+06 um2 (at most 7.74e+06), 0 s
faults       N/A       no fault run is listed
record       PASS      17 of 17 figures within the limits of ``runs/signoff.csv``, 0 s
===========  ========  ===================================================================

The layout stages took about 11 minutes and the sign-off command 7,566 s
to the end of its design rule check; the whole target took about 200
minutes and ended at 11:15 UTC. A run of ``make test`` on four cores
shared the machine for the first 32 minutes, and partial sign-off runs of
the bench and the mutant draw on up to four cores for much of the rest.
The own checks all passed, and ``make signoff``
ended with SIGNOFF CHECKS PASSED. Their lines are below.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-utilization    56.0% at the floorplan, 58.1% at the end (59.1% with taps)
check-pins           west 36 and east 130 pins in order
check-xcheck         no unknown control output after reset, on the RTL and the netlist
check-scan           16 chains, 24,700 scan flip-flops, all in chains, shifted through
check-clocks         ``clk`` skew 0.475 ns and tree slew 0.463 ns at the aged slow
                     corner (0.276 and 0.189 ns at typical and fast); ``pclk`` skew
                     0.067 ns; passes at every corner in both modes
check-trunk          570 trunk nets, 14,738 pieces, 0 outside the rule
===================  ==================================================================

Worst Paths
===========

The worst setup path is in the ``func`` mode at the aged slow corner. The
worst hold path in both modes is a reset removal path at the fast corner;
the worst hold path of the ``clk`` group follows it.

::

    Startpoint: g_lane[1].u_lane.row3_left_chord[0]$_DFF_P_
    Endpoint: g_lane[1].u_lane.row4_left_depth[15]$_DFF_P_
    Path Group: clk
                                           15.9437   data arrival time
                                           16.1295   data required time
                                            0.1858   slack (MET)

    Startpoint: u_pclk_handshake_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_cdc.status_acknowledge$_DFF_PP0_
    Path Group: asynchronous
                                            1.0095   data arrival time
                                            0.9185   data required time
                                            0.0911   slack (MET)

    Startpoint: g_lane[1].u_lane.batch3_length[4]$_DFF_P_
    Endpoint: g_lane[1].u_lane.batch4_length[4]$_DFF_P_
    Path Group: clk
                                                     0.1117   slack (MET)

The end-word gate's arc from ``run_data[24]`` to ``run_ready`` kept
0.699 ns of setup slack at the aged slow corner, and the arc from
``run_valid`` 0.717 ns of hold slack there and 0.212 ns at the fast corner
(the timing check's slack tables).

Figures
=======

The run's main figures are listed below.

::

    bench_closure_latency_cycles=167 bench_row_clear_cycles=5090 synth_cells=89447
    die_area_um2=7.7336e+06 core_area_um2=7.4851e+06 cell_area_um2=1.4341e+06
    wire_length_um=6.724e+06 power_mw=271.62 period_ns=10 setup_slack_ns=0.18584
    hold_slack_ns=0.091063 timed_endpoints=1.4052e+05 exceptions=10
    excepted_endpoints=8080 max_delays_ns=10

The worst slew at an SRAM address or mask pin, which the kit's views
characterize only up to 0.04 ns, was 0.790 ns at the aged slow corner,
0.463 ns at typical and 0.328 ns at the fast corner, each at ``addr0[3]``
of ``g_edge_mem[1]`` (the timing check's slew reports). The layout picture
that ``make picture`` drew from this run's final DEF is byte for byte the
one in the README.

Not Checked
===========

The mutant survivors of this run were 2, 20, 26 and 27 over all modules
and 93, 99, 101 and 109 in control logic; the draw set control mutant 90
aside by its rules. The bench's note that its runs took over 40 s is
discussed in Cavelo-SHP Verification, section 3. Density was not checked
by the design rule check, and the SRAMs were black boxes to the design
rule and layout-versus-schematic checks.
