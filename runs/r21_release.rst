.. ===========================================================================
.. r21_release.rst : release bars of release 1.4
.. ===========================================================================

=================================
R21 Release Bars, Commit c4e66dc
=================================

Commit c4e66dc holds the release 1.4 RTL (frozen at commit e238277), the
locked testbench and cases of release 1.2, the layout flow of commit
a0786f4 and the figures of ``runs/signoff.csv`` recorded from that commit's
layout (R20). A clean clone of commit c4e66dc in an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release CORES=10``, which rebuilt every
stage from the kit's libraries to the GDS (four layout threads), ran the
sign-off command with ``--release`` and then every own check. It started
at 06:39:14 and ended at 08:55:57 (136 min 43 s), with the hand-off run of
R22 and the stuck-at sample below sharing the machine. The layout stages
took 8.9 minutes (placement 60 s, clock tree 92 s, global route 86 s,
detailed route 99 s, ECO and balance 161 s, final 33 s). Its synthesized
netlist, final netlist and final DEF are byte for byte those of R20's
working copy (md5 compared).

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
size         PASS      2 of 2, 29 s
bench        PASS      16 of 16 (the twelve runs took 96 s in all), 71 s
structure    PASS      7 of 7, 79 s
coverage     PASS      3 of 3 (lines 99.86%, branches 99.57%), 291 s
crossings    PASS      6 of 6, 339 s
antenna      PASS      1 of 1, 395 s
equiv        PASS      6 of 6, 440 s
grid         PASS      7 of 7, 523 s
placement    PASS      4 of 4, 872 s
parasitics   PASS      3 of 3, 1124 s
electrical   PASS      19 of 19, 1126 s
slack        PASS      45 of 45, 1164 s
corners      PASS      13 of 13, 1390 s
exceptions   PASS      3 of 3, 1740 s
clocks       PASS      16 of 16, 1741 s
constrained  PASS      19 of 19, 1741 s
sdc          PASS      23 of 23, 1742 s
power        PASS      4 of 4, 2157 s
macros       PASS      15 of 15, 2262 s
lvs          PASS      12 of 12, 3300 s
ir           PASS      2 of 2, 3453 s
rtl          PASS      7 of 7, 3478 s
routing      PASS      6 of 6, 3528 s
gatesim      PASS      24 of 24, 3629 s
mutants      PASS      2 of 2 (27 of 30 over all modules, 16 of 20 in control
                       logic), 4174 s
drc          PASS      3 of 3, 5380 s
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      4 of 4, 0 s
faults       N/A       no [[fault]] is listed for this run
record       PASS      17 of 17: every recorded figure of R20 measured again
                       within its tolerance, most of them equal
===========  ========  ===================================================================

Own Checks
==========

Every own check ran in the same ``make signoff`` run, after the sign-off
command, and the run ended with ``SIGNOFF CHECKS PASSED``.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-utilization    PASS: 56.0% at the floorplan, 59.4% at the end (60.4% with taps)
check-pins           PASS: west 35 and east 130 pins in order
check-xcheck         PASS on the RTL and on the final netlist: no unknown control
                     output after either reset
check-sram-ports     PASS: ``workload``, ``random`` and ``merge`` on the final netlist,
                     28 ports and 40 take registers, 0 faults of any kind
check-scan           PASS: 16 chains with all 24,728 scan flip-flops, their traced
                     lengths equal to the flow's report, every chain shifted through
                     with 0 mismatches
check-clocks         PASS at every corner in both modes: ``clk`` 3.695 to 4.434 ns
                     at aged slow, skew 0.351 / 0.193 / 0.137 ns and tree slew 0.399 /
                     0.237 / 0.172 ns (slow / typical / fast); ``pclk`` skew 0.119 ns
                     and tree slew 0.469 ns at aged slow; no tree cell without a load
check-trunk          PASS: 0 of 31,519 pieces outside the rule (20,023 wide, 11,496
                     pin-access stubs), 0 unloaded trunk nets
check-sram-slew      PASS: 496 pins on 14 macros, none over its aim at any corner in
                     either mode
===================  ==================================================================

After the run, in the same clone, ``make power-groups`` split the
sign-off's power and ``make clock-levels`` measured the tree by level on
the sign-off's parasitics; the gate test-enable check of the routed-layout
check (``make check-gate-enables`` with ``CHECK_DEF`` naming this run's
final DEF) and the stuck-at sample (``make gate-faults`` with
``CHECK_NETLIST`` naming this run's final netlist, ``CHECK_THREADS=4``)
ran from another working copy, whose scripts for them equal commit
c4e66dc's, on this run's files.

Before and After
================

The table compares release 1.3 (R18, and where named the own checks of R20
run on R18's final DEF and netlist) with this run. Power is the sign-off's,
on the workload run at the typical corner, split by ``make power-groups``.
The SRAM input slew is the own SRAM slew check's worst pin in the views'
10-90 measure, in ``func`` (``shift`` gives the same figures).

==========================================  =====================  =====================
Figure                                      Release 1.3 (R18)      Release 1.4 (R21)
==========================================  =====================  =====================
SRAM address or mask slew, typical          0.3850 ns (R20 check)  0.0372 ns
SRAM address or mask slew, fast             0.2778 ns (R20 check)  0.0275 ns
SRAM input slew, aged slow                  0.7117 ns (R20 check)  0.0657 ns
SRAM pins over their aims, slow / typ /     476 / 274 / 274        0 / 0 / 0
fast
Worst SRAM input setup, aged slow           4.800 ns               3.927 ns
Worst SRAM input hold, fast                 0.129 ns               0.254 ns
Worst SRAM read setup, aged slow            3.575 ns               3.537 ns
Power, ``power_mw``                         192.874 mW             192.325 mW
Clock upper cells, ``clk``, ungated         40.846 mW              40.246 mW
Clock upper cells, ``clk``, gated           0.028 mW               0.018 mW
Clock leaf buffers, ``clk``, ungated        18.306 mW              17.891 mW
Clock leaf buffers, ``clk``, gated          5.199 mW               5.038 mW
Clock gates and copies                      8.643 mW               8.501 mW
``pclk`` tree                               0.352 mW               0.391 mW
Registers, ungated                          30.407 mW              30.624 mW
Registers, behind a gate                    10.235 mW              10.249 mW
Combinational logic and hold buffers        1.747 mW               1.936 mW
SRAM Liberty power                          1.107 mW               1.430 mW
SRAM fixed figure of the limits             76.000 mW              76.000 mW
Stuck-at share of the gate enables          7 of 96 (7.3%)         44 of 96 (45.8%)
Gate test enables on ``scan_en``            281 of 2,692           2,634 of 2,634
``clk`` tree cells                          6,192                  6,193
Balance cells                               1,394                  1,466
Tree cells without a load                   4                      0
``clk`` insertion, aged slow (own check)    3.705 to 4.508 ns      3.695 to 4.434 ns
``clk`` skew, slow / typ / fast             0.413 / 0.228 /        0.351 / 0.193 /
                                            0.162 ns               0.137 ns
Tree slew, ``clk``, slow / typ / fast       0.424 / 0.253 /        0.399 / 0.237 /
                                            0.187 ns               0.172 ns
Tree slew, ``pclk``, aged slow              0.263 ns               0.469 ns
Clock-pin slew, typical (sign-off)          146.6 ps               140.7 ps
Setup slack, ``func``, aged slow            +0.221 ns              +0.215 ns
Hold slack, ``func``, fast                  +0.102 ns              +0.050 ns
Setup slack, ``shift``, aged slow           +0.981 ns              +0.701 ns
Hold slack, ``shift``, fast                 +0.102 ns              +0.050 ns
End-word gate arc, setup at aged slow       +0.576 ns              +0.465 ns
Synthesized cells                           87,597                 87,945
Registers                                   24,700                 24,728
Placed cells                                111,549                111,827
Cell area                                   1,404,416 um2          1,421,248 um2
Die                                         7,539,931 um2          7,543,855 um2
Static IR drop, ``VDD`` / ``VSS``           0.95% / 0.97%          0.97% / 0.97%
Mutants caught, all / control               26 of 30 / 15 of 20    27 of 30 / 16 of 20
Bench runs                                  96 s                   96 s
==========================================  =====================  =====================

The power groups sum to the report's ``power_mw`` to within 0.0001 mW. The
SRAM Liberty power rose by 0.32 mW, the cost of the deselected edges
(specification, section 5.2), and the combinational group by 0.19 mW with
the 476 drivers and 472 feed buffers at the SRAM inputs. The ``pclk`` tree
slew at aged slow rose to 0.469 ns, under the limit of 0.5 ns; its cause
was not looked into. The release 1.3 stuck-at share was measured on the
final netlist of R18 with the same seed, size and patterns (Cavelo-SHP
Verification, section 8), and its gate count is the routed-layout check's
on that netlist (281 gates on ``scan_en``, the other 2,411 on ``scan_en``
or ``test_mode``).

SRAM Setup and Hold by Macro
============================

The own SRAM slew check of this run gives, for every macro, the worst
slack of its input pins and of its read path from the macro to the capture
registers, in ns, from the typical-only views with the SRAMs' 10% derate.
Its tables are byte for byte those of R20, so the release 1.3 column is
that of the same check run on the release 1.3 final DEF (R20). Each entry
is release 1.3 / release 1.4. Edge k is ``g_edge_mem[k]``, hull k
``g_hull_mem[k]``.

==========  ================  ================  ================  ================  =================  ================
Macro       In setup, slow    In hold, slow     In setup, fast    In hold, fast     Read setup, slow   Read hold, fast
==========  ================  ================  ================  ================  =================  ================
edge 0      5.811 / 4.796     0.520 / 1.056     8.395 / 8.167     0.183 / 0.349     3.680 / 3.537      5.081 / 5.167
edge 1      6.345 / 5.281     0.428 / 0.846     8.653 / 8.340     0.146 / 0.270     3.785 / 3.662      5.174 / 5.188
edge 2      6.146 / 5.284     0.563 / 0.952     8.496 / 8.342     0.186 / 0.312     3.575 / 3.558      5.196 / 5.172
edge 3      5.978 / 4.271     0.494 / 0.883     8.507 / 8.058     0.178 / 0.298     3.589 / 3.612      5.244 / 5.247
edge 4      4.800 / 5.518     0.612 / 1.056     8.155 / 8.431     0.209 / 0.347     3.687 / 3.704      5.092 / 5.146
edge 5      6.711 / 5.519     0.453 / 1.018     8.714 / 8.433     0.161 / 0.321     3.719 / 3.770      5.164 / 5.162
edge 6      6.515 / 5.288     0.478 / 0.984     8.607 / 8.358     0.168 / 0.321     3.625 / 3.565      5.151 / 5.211
edge 7      6.056 / 4.741     0.795 / 0.787     8.484 / 8.112     0.282 / 0.254     3.653 / 3.543      5.203 / 5.217
hull 0      5.784 / 5.413     0.747 / 1.233     8.387 / 8.308     0.266 / 0.412     3.619 / 3.720      5.171 / 5.147
hull 1      6.542 / 6.045     0.393 / 0.944     8.659 / 8.483     0.145 / 0.319     3.679 / 3.644      5.224 / 5.194
hull 2      4.847 / 4.018     0.549 / 0.916     8.164 / 7.876     0.192 / 0.312     3.661 / 3.685      5.191 / 5.156
hull 3      5.791 / 3.961     0.394 / 1.182     8.378 / 7.846     0.136 / 0.361     3.673 / 3.800      5.155 / 5.162
line        6.471 / 5.586     0.359 / 0.815     8.636 / 8.384     0.129 / 0.266     3.622 / 3.660      5.173 / 5.219
record      5.112 / 3.927     0.547 / 0.850     8.258 / 7.866     0.188 / 0.285     3.648 / 3.676      5.224 / 5.236
==========  ================  ================  ================  ================  =================  ================

The drivers add a stage to every input path, so input setup fell at every
macro but edge 4, and input hold rose at every macro but edge 7. The read paths moved by at most 0.15 ns, and the worst read setup
at aged slow, 3.537 ns at edge 0, answers design review C5: the capture
leaf's offset from the gated macro pin lies far inside the margin. Every
figure rests on the typical-only views.

Clock Tree by Level
===================

``make clock-levels`` on this run's parasitics gave the latest ``clk`` pin
4.451 ns at aged slow, 2.294 ns at typical and 1.534 ns at fast, with late
arrivals spread over 0.352, 0.195 and 0.139 ns, and the sinks 9 (2,923
pins), 10 (17,196) and 11 (4,441) cells below the pin, balance cells
included, as in R20.

Worst Paths
===========

The worst setup path is in ``func`` at aged slow, from
``g_lane[0].u_lane.edge6_height[3]`` to
``g_lane[0].u_lane.edge7_area_low[23]`` (+0.2153 ns). The worst hold path
in both modes at fast runs from ``u_boundary.slot_xmax[584]`` to
``u_boundary.slot_area[765]`` (+0.0501 ns), a path into a scan data input,
followed by ``run_data[16]`` into ``u_run_in.spare_word[16]`` (+0.0591 ns).
The worst ``shift`` setup at aged slow is the reset's bound from ``rst_n``
(+0.7015 ns). The end-word gate's arc from ``run_data[24]`` to
``run_ready`` keeps 0.4645 ns of setup slack at aged slow and the arc from
``run_valid`` 0.8828 ns of hold slack there. The static IR drop is 0.974%
on ``VDD`` (17.5 mV) and 0.969% on ``VSS`` (17.4 mV).

Not Checked and Open
====================

* The mutant survivors were 2, 26 and 27 over all modules and 93, 100, 102
  and 111 in control logic; the command set 8, 11 and 16 (all modules) and
  90 (control) aside by its rules, and proved one mutant of each draw
  equivalent (Cavelo-SHP Verification, section 5.0). The bench's twelve
  runs took 96 s against the bound of 40 s.
* The design rule check treats the SRAMs as black boxes and did not check
  density, as the command's notes say.
* The SRAM pins at typical keep 2.8 ps to the 0.040 ns aim. The sign-off's
  own timer reports every SRAM address pin over the views' 0.04 ns at aged
  slow (0.0657 ns at most); the ``macro_pin`` case holds them to the
  design's 1.0 ns there, and the own SRAM slew check to 0.080 ns.
* The stuck-at sample is no ATPG and sets no bar, and it cannot observe the
  SRAM port gates with one capture edge.
* No timing mode times ``scan_en``'s own transition; R20 measured its
  latest arrival on this layout.
* The release 1.3 figures marked R20 were measured by the release 1.4 own
  checks on the release 1.3 final DEF, since release 1.3 had no such
  check.
