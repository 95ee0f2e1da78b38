.. ===========================================================================
.. r18_release.rst : release bars of release 1.3
.. ===========================================================================

=================================
R18 Release Bars, Commit 1753f11
=================================

Commit 1753f11 holds the release 1.3 RTL (frozen at commit 62e8d60), the
locked testbench and cases of release 1.2, and the layout flow of commit
dcf5b3d with the figures of ``runs/signoff.csv`` recorded from the same
layout (R17). A clean clone of commit 1753f11 in an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release CORES=10``, which rebuilt every
stage from the kit's libraries to the GDS, ran the sign-off command with
``--release`` and then every own check. Its synthesized netlist and final
DEF were byte for byte those of R17's working copy (SHA-256 compared).

Verdict
=======

The sign-off command ended with the line below.

::

    SIGNOFF PASS shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each check's line is given below, in the order the command printed them.

===========  ========  ===================================================================
Check        Result    Items, and seconds from the start of the run
===========  ========  ===================================================================
rebuilt      N/A       no [[rebuilt]] view is listed
frozen       N/A       the configuration freezes nothing
lock         PASS      3 of 3, 0 s
design       PASS      14 of 14, 4 s
size         PASS      2 of 2, 40 s
structure    PASS      7 of 7, 80 s
bench        PASS      16 of 16 (the twelve runs took 96 s in all), 111 s
coverage     PASS      3 of 3 (lines 99.86%, branches 99.57%), 328 s
crossings    PASS      6 of 6, 375 s
equiv        PASS      6 of 6, 381 s
antenna      PASS      1 of 1, 475 s
placement    PASS      4 of 4, 626 s
parasitics   PASS      3 of 3, 764 s
electrical   PASS      19 of 19, 765 s
slack        PASS      45 of 45, 777 s
grid         PASS      7 of 7, 815 s
corners      PASS      13 of 13, 856 s
exceptions   PASS      3 of 3, 1,598 s
constrained  PASS      19 of 19, 1,600 s
clocks       PASS      16 of 16, 1,600 s
sdc          PASS      23 of 23, 1,600 s
power        PASS      4 of 4, 1,846 s
routing      PASS      6 of 6, 2,342 s
macros       PASS      15 of 15, 2,342 s
rtl          PASS      7 of 7, 2,607 s
ir           PASS      2 of 2, 2,858 s
gatesim      PASS      24 of 24, 3,247 s
lvs          PASS      12 of 12, 3,545 s
mutants      PASS      2 of 2: 26 of 30 caught (26 needed, 1 more proved equivalent),
                       control 15 of 20 (14 needed; 1 proved equivalent, 1 set aside),
                       3,748 s
drc          PASS      3 of 3, 5,345 s
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      4 of 4: power 192.87 mW (at most 245), closure latency 167 (at most
                       180), row clear 5,090 (at most 5,120), die area 7.5399e+06 um2 (at
                       most 7.74e+06), 0 s
faults       N/A       no [[fault]] is listed for this run
record       PASS      17 of 17: every figure of ``runs/signoff.csv`` within its limit, 0 s
===========  ========  ===================================================================

The layout stages took 10.5 minutes (placement 55 s, clock tree 46 s,
global route 43 s, detailed route 128 s, ECO and balance 263 s, final
43 s) and the sign-off command 5,345 s to the end of its design rule check. A run of the continuous
integration script on four cores (36 minutes, passed) and the hand-off
views of R19 shared the machine with it.

The own checks ran after the sign-off command, and ``make signoff`` ended
with ``SIGNOFF CHECKS FAILED: check-scan check-trunk``. The whole target
took 178 minutes. Their lines are below.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-utilization    PASS: 56.0% at the floorplan, 59.2% at the end (60.2% with taps)
check-pins           PASS: west 35 and east 130 pins in order
check-xcheck         PASS: no unknown control output after reset, on the RTL and the
                     netlist
check-scan           FAIL: 16 chains with all 24,700 scan flip-flops, their traced
                     lengths equal to the flow's report, but the simulator build timed
                     out after 3,600 s, with its largest C++ file (7.6 MB) still
                     compiling at the default ``-Os``
check-clocks         PASS at every corner in both modes: ``clk`` 3.705 to 4.508 ns,
                     skew 0.413 ns and tree slew 0.424 ns at the aged slow corner
                     (0.228 and 0.253 ns at typical, 0.162 and 0.187 ns at fast);
                     ``pclk`` skew 0.154 ns; insertion delay 4.508 ns at
                     ``g_hull[1].u_hull.capture[13]``, under 5.0 ns
check-trunk          FAIL: 6 spacing faults, each a corner pair on two trunk nets of
                     the local trees at 0.605 to 0.610 um, which the check of this
                     commit measured as the larger of the x and y gaps (0.470 and
                     0.565 um)
===================  ==================================================================

Both failing checks were then run again on the same DEF and netlist with
the project's corrected checks, outside ``make signoff``:

* the trunk check of commit 85312e7, which measures a corner's spacing as
  design rules and the router do: ``TRUNK PASS``, 2,626 trunk nets, 32,289
  pieces (20,923 wide, 11,366 pin-access stubs), none outside the rule,
  887,395 spacing pairs measured (Cavelo-SHP Own Sign-Off Checks, section
  6);
* the scan check of commit 744e1d1, whose build splits large functions and
  compiles the C++ without optimization: ``SCAN PASS 16 chains``, 4,974
  shift cycles with 1,642 of flush, in 6.5 minutes for build and run; the same
  check with a 60 s time-out failed and left no compiler running.

The release bars therefore stand as passed by the sign-off command; the
own checks passed on the release layout only with these two corrected
checks, which change no design or layout file.

Before and After
================

The table compares release 1.2 (R12 and the measurements of R14 on its
layout) with this run. Power is the sign-off's, on the workload run at the
typical corner, split by ``make power-groups``; the clock tree is measured
by ``make clock-levels`` on the sign-off's parasitics of each corner, with
the ``func`` constraints and propagated clocks, and the insertion delay
runs from the least early arrival to the largest late arrival at the
register and SRAM clock pins, the skew being the spread of the late
arrivals.

========================================  ===================  ===================
Figure                                    Release 1.2          Release 1.3
========================================  ===================  ===================
Power, ``power_mw``                       271.615 mW           192.874 mW
Clock upper cells, ``clk``, ungated       10.986 mW            40.846 mW
Clock upper cells, ``clk``, gated         2.039 mW             0.028 mW
Clock leaf buffers, ``clk``, ungated      28.988 mW            18.306 mW
Clock leaf buffers, ``clk``, gated        4.748 mW             5.199 mW
Clock gates and copies                    0.026 mW             8.643 mW
``pclk`` tree                             0.453 mW             0.352 mW
Registers, ungated                        77.792 mW            30.407 mW
Registers, behind a gate                  14.076 mW            10.235 mW
Combinational logic and hold buffers      1.935 mW             1.747 mW
SRAM Liberty power                        54.570 mW            1.107 mW
SRAM fixed figure of the limits           76.000 mW            76.000 mW
``clk`` insertion, aged slow              6.253 to 7.390 ns    3.721 to 4.523 ns
``clk`` insertion, typical                3.204 to 3.819 ns    1.915 to 2.356 ns
``clk`` insertion, fast                   2.122 to 2.537 ns    1.274 to 1.578 ns
``clk`` skew, aged slow                   0.478 ns             0.410 ns
``clk`` skew, typical                     0.278 ns             0.239 ns
``clk`` skew, fast                        0.191 ns             0.170 ns
Tree cells                                3,173                6,192
Cells from the pin to a clock pin         15 to 19             9 to 11
Leaf buffers (drive a clock pin)          2,615                1,121
Clock gates (``sdlclkp``)                 6                    2,692
Balance cells                             239                  1,394
Setup slack, aged slow                    +0.186 ns            +0.221 ns
Hold slack, fast                          +0.091 ns            +0.102 ns
Synthesized cells                         89,447               87,597
Cell area                                 1,434,070 um2        1,404,420 um2
Die                                       7,733,610 um2        7,539,930 um2
========================================  ===================  ===================

The power groups sum to the report's ``power_mw`` to within 0.0001 mW.
The sign-off's own groups give ``clock_power_mw`` 73.376 mW and
``sequential_power_mw`` 40.643 mW (47.241 and 91.868 mW in release 1.2).
The registers lost 51.2 mW and the SRAM clock pins 53.5 mW, and the clock
tree gained 26.1 mW: its upper cells are all ``clkbuf_16``, and the 1,394
balance cells and 54 tap copies stand among them. The leaf-level figures
of release 1.3 count a gate copy that drives clock pins as a clock gate,
not as a leaf buffer: 2,300 of the 2,688 ``clk`` gates and 3 of the 4
``pclk`` gates are copies.

The tree by level at the aged slow corner is below. Level 1 is the entry
cell beside the south pin, levels 2 to 6 the H-tree, level 7 the taps and
their copies; the balance cells sit in front of the middle cells, gate
copies and leaves, at levels 8 to 10.

=====  =====  ==============================================  ========  =======  =======  =====
Level  Cells  Masters                                         Fan-out   Early    Late     Slew
=====  =====  ==============================================  ========  =======  =======  =====
1      1      clkbuf_16                                       2         0.449    0.496    0.312
2      2      clkbuf_16                                       2         1.008    1.138    0.386
3      4      clkbuf_16                                       4         1.514    1.751    0.264
4      16     clkbuf_16                                       4         1.906    2.247    0.232
5      64     clkbuf_16                                       2         2.216    2.741    0.367
6      128    clkbuf_16                                       1 to 4    2.451    3.193    0.147
7      182    clkbuf_16 (taps and copies)                     0 to 8    2.646    3.473    0.421
8      830    clkbuf_16 69, balance 756, sdlclkp_4 5          1 to 8    2.897    4.115    0.314
9      1,159  clkbuf_16 492, balance 287, sdlclkp_4 380       1 to 18   3.157    4.523    0.305
10     3,157  clkbuf_16 836, balance 351, sdlclkp_4 1,970     1 to 23   3.523    4.469    0.263
11     649    clkbuf_16 316, sdlclkp_4 333                    1 to 23   3.836    4.458    0.202
=====  =====  ==============================================  ========  =======  =======  =====

Arrivals are in ns, late with the 5% late derate and early with the early
derate. Four tap-level cells drive nothing (left out by the trunk check as
unloaded nets). The balance cells are ``clkbuf_2`` (1,150),
``clkdlybuf4s15_2`` (216), ``clkdlybuf4s25_2`` (27) and ``clkdlybuf4s50_2``
(1). The sinks sit at depths 9 (1,182 pins), 10 (18,815) and 11 (4,535).

The latest path at aged slow ends at ``g_hull[1].u_hull.capture[13]``:
the entry 0.44 ns, the H-tree 0.61, 0.55, 0.46, 0.38 and 0.31 ns, the tap
0.54 ns, a middle cell 0.60 ns and a gate copy as its leaf 0.40 ns, with
0.23 ns of wire, 4.52 ns in all. The tap drives a middle cell 609 um away
in the south channel beside the hull memories (design review C4), which
makes its stage and the next the slowest of the path.

Worst Paths
===========

The worst setup path is in the ``func`` mode at the aged slow corner, from
``g_lane[0].u_lane.batch1_y[0][3]`` to ``g_lane[0].u_lane.batch2_xy[0][14]``
(+0.2208 ns). The worst hold path in both modes at the fast corner runs
from ``u_read_fabric.capture_edge[5][3]`` to ``u_read_fabric.read_edge[27]``
(+0.1018 ns). The end-word gate's arc from ``run_data[24]`` to
``run_ready`` kept 0.5758 ns of setup slack at the aged slow corner against
its 1.7 ns budget, and the arc from ``run_valid`` 0.8406 ns of hold slack
there (R19's comparison with the sign-off's port figures).

The worst slew at an SRAM address or mask pin was 0.712 ns at the aged
slow corner (``addr1[3]`` of ``u_record_mem``), 0.384 ns at typical and
0.278 ns at fast (the timing check's slew reports), under release 1.2's
0.790 ns. The static IR drop was 0.95% on ``VDD`` (17.1 mV) and 0.97% on
``VSS`` (17.5 mV), against 1.35% in release 1.2.

Not Checked
===========

The mutant survivors of this run were 2, 8, 26 and 27 over all modules and
93, 99, 101, 110 and 111 in control logic; the draw proved 29 and 102
equivalent and set control mutant 90 aside by its rules (Cavelo-SHP
Verification, section 5.0). The bench's note that its runs took over 40 s
is discussed in Cavelo-SHP Verification, section 3. Density was not
checked by the design rule check, and the SRAMs were black boxes to the
design rule and layout-versus-schematic checks. The SRAM views are typical
only, so slack and IR drop are estimates.
