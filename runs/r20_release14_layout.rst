.. ===========================================================================
.. r20_release14_layout.rst : the release 1.4 changes on a working layout
.. ===========================================================================

==============================================
R20 Release 1.4 Working Layout, Commit a0786f4
==============================================

Commit a0786f4 holds the release 1.4 RTL (commit e238277: the SRAM ports'
deselected edge with the wrapper checks, and ``scan_en`` on every clock
gate's test enable), the drivers at the SRAM inputs with the side channels
of the floorplan, the tree without unloaded cells, the trunk repair that
also routes again trunk pieces below the clock layers, and the placement
rule that keeps every port's net from repair. A working copy of that commit
built the layout from the kit's libraries to the GDS in an empty build
folder (``make build/pnr/6_final.def`` and ``make gds``, four layout
threads), then ran the sign-off command with ``--record``, which wrote the
figures of ``runs/signoff.csv``, and every own check by its own target,
three at a time with two threads each, beside the sign-off command. These
are not the release bars: ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone has not been run for release 1.4.

The layout stages from placement on took 12.8 minutes (placement 92 s,
clock tree 132 s, global route 104 s, detailed route 139 s, ECO and balance
239 s, final 63 s), with other runs sharing the machine.

Three layouts were built before this one was kept:

* The first layout of the release 1.4 RTL (at commit e238277)
  ended its ECO with 2 trunk faults by the flow's count and 8 by the own
  trunk check, 6 of them met1 and met2 pieces of tap, copy and balance
  nets up to 6.0 um long, which the flow's repair did not look for. Its
  first sign-off run failed the port-buffer check on ``rst_n``: setup
  repair at placement had moved the reset synchronizers' AND gate onto the
  port's net and replaced the port's buffer. That run was stopped.
* The second kept each port's buffer from repair altogether. Setup then
  missed by 0.216 ns at aged slow in the flow's own timing, on the
  end-word gate's arc from ``run_valid`` to ``run_ready``, whose port
  buffers could no longer be resized, and the reset's bound into the clock
  gates by 0.071 ns.
* This layout keeps only the port nets from repair (commit a0786f4). The
  flow's own final figures are +0.017 ns of setup at aged slow and
  +0.064 ns of hold at fast.

A first sign-off run of this layout stopped its LVS, RTL comparison and
routing checks with the machine's disk full (LVS read the supplies in
704,999 pieces from a truncated extraction). The disk was cleared and the
sign-off command was run again from the start; the figures below are that
second run's.

Verdict
=======

The sign-off command ended with the line below.

::

    SIGNOFF PASS shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each check's line is given below, in the order the command printed them.

===========  ========  ===================================================================
Check        Result    Items, and seconds from the start of the run
===========  ========  ===================================================================
rebuilt      N/A       no [[rebuilt]] view is listed
frozen       N/A       the configuration freezes nothing
lock         PASS      3 of 3, 0 s
design       PASS      14 of 14, 4 s
size         PASS      2 of 2, 38 s
structure    PASS      7 of 7, 112 s
bench        PASS      16 of 16, 153 s
coverage     PASS      3 of 3, 184 s
crossings    PASS      6 of 6, 395 s
antenna      PASS      1 of 1, 487 s
equiv        PASS      6 of 6, 488 s
grid         PASS      7 of 7, 719 s
parasitics   PASS      3 of 3, 1253 s
electrical   PASS      19 of 19, 1253 s
slack        PASS      45 of 45, 1301 s
placement    PASS      4 of 4, 1467 s
corners      PASS      13 of 13, 1521 s
exceptions   PASS      3 of 3, 1816 s
constrained  PASS      19 of 19, 1819 s
clocks       PASS      16 of 16, 1819 s
sdc          PASS      23 of 23, 1819 s
macros       PASS      15 of 15, 2228 s
routing      PASS      6 of 6, 2356 s
power        PASS      4 of 4, 2506 s
rtl          PASS      7 of 7, 3217 s
lvs          PASS      12 of 12, 3297 s
ir           PASS      2 of 2, 3366 s
gatesim      PASS      24 of 24, 4147 s
mutants      PASS      2 of 2, 4580 s
drc          PASS      3 of 3, 6235 s
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      4 of 4, 0 s
faults       N/A       no [[fault]] is listed for this run
record       N/A       15 figures were written to runs/signoff.csv, not compared
===========  ========  ===================================================================


Own Checks
==========

Every own check ran on the same layout by its own target, outside ``make
signoff``, and passed.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-utilization    PASS: 56.0% at the floorplan, 59.4% at the end (60.4% with taps)
check-pins           PASS: west 35 and east 130 pins in order
check-xcheck         PASS: no unknown control output after reset, on the RTL and the
                     netlist
check-sram-ports     PASS: ``workload``, ``random`` and ``merge`` on the final netlist,
                     28 ports and 40 take registers monitored
check-scan           PASS: 16 chains with all 24,728 scan flip-flops, their traced
                     lengths equal to the flow's report, every chain shifted through
check-clocks         PASS at every corner in both modes: ``clk`` 3.695 to 4.434 ns,
                     skew 0.351 ns and tree slew 0.399 ns at the aged slow corner
                     (0.193 and 0.237 ns at typical, 0.137 and 0.172 ns at fast);
                     ``pclk`` skew 0.119 ns; no tree cell without a load
check-trunk          PASS: 0 of 31,519 pieces outside the rule
check-sram-slew      PASS: no SRAM input over its aim at any corner in either mode
===================  ==================================================================

The routed-layout check of ``make test`` also passed on this layout, with
0 faults and every gate's test enable on ``scan_en``. The clock tree by
level on the sign-off's parasitics (``make clock-levels``) gave the latest
``clk`` pin 4.451 ns at aged slow, 2.294 ns at typical and 1.534 ns at
fast, with late arrivals spread over 0.352, 0.195 and 0.139 ns; the sinks
lie 9 (2,923 pins), 10 (17,196) and 11 (4,441) cells below the pin,
balance cells included.

SRAM Inputs
===========

Every switching SRAM input has a ``buf_12`` of its own: 476 drivers, the
farthest 15.1 um from its pin (``u_record_mem``), none beyond the 20 um that
the placement log reports, and 472 ``buf_4`` in front of drivers whose input
was over 0.20 ns at aged slow (468 at placement, 4 after the clock tree).
The 20 mask pins are tied high by tie cells of their own. The own SRAM slew
check (``make check-sram-slew``) gave the worst slews below, in the views'
10-90 measure, in ``func``; ``shift`` gave the same figures. The release 1.3
column is the same check run on the release 1.3 layout (the final DEF of
R18), where it failed.

=========================================  ====================  ====================  ========
Figure                                     Release 1.3           R20                   Aim
=========================================  ====================  ====================  ========
Address or mask pin, typical               0.3850 ns             0.0372 ns             0.040
Address or mask pin, fast                  0.2778 ns             0.0275 ns             0.040
Any SRAM input, aged slow                  0.7117 ns             0.0657 ns             0.080
Pins over the aim, slow / typical / fast   476 / 274 / 274       0 / 0 / 0
Verdict                                    SRAM SLEW FAIL        SRAM SLEW PASS
=========================================  ====================  ====================  ========

The worst pin of R20 at every corner is ``addr1[7]`` of the record memory,
whose driver stands 15.1 um away; at typical it keeps 2.8 ps to the aim.
The same check gives, for every macro, the worst slack of its input pins
and of its read path from the macro to the capture registers, in ns, from
the typical-only views with the SRAMs' 10% derate, release 1.3 / R20. Edge
k is ``g_edge_mem[k]``, hull k ``g_hull_mem[k]``.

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

The drivers add a stage to every input path: the worst input setup at aged
slow fell from 4.800 to 3.927 ns, and the worst input hold at fast rose
from 0.129 to 0.254 ns. The read paths moved by at most 0.15 ns; the worst
read setup at aged slow is 3.537 ns (edge 0), against 3.575 ns in release
1.3, so the capture leaf's offset from the gated macro pin (design review
C5) lies far inside the margin.

Deselected Edge
===============

The own SRAM port check (``make check-sram-ports``) ran the testbench's
``workload``, ``random`` and ``merge`` runs on the final netlist in the
four-state simulator, with its monitor on the 28 ports and 40 take
registers, and passed: no take without a selected read in the cycle
before, no port stopped with its registered chip select asserted or
unknown, and every registered chip select and write enable equal to the
pins. On the release 1.3 final netlist the same check failed on every port
of the three runs. The wrapper assertions ran in the sign-off's bench runs
on the RTL. The added edges cost about 0.32 mW from the typical-only SRAM
views: they were counted on the workload run of the RTL of commit e238277
by a monitor of the macros' clock-pin edges kept outside the repository,
which also found the access cycles of every port equal to release 1.3's.

Clock Gates in Test
===================

The routed-layout check traced every gate's test enable: 2,634 of 2,634
gates (389 of the design and 2,245 copies) take ``scan_en``, against 281 of
2,692 on the release 1.3 netlist. ``scan_en`` reaches the latest ``clk``
gate 9.220 ns and the latest ``clk`` scan flip-flop 9.456 ns after its port
at aged slow, and the ``pclk`` ones 2.579 and 5.382 ns after it (``make
scan-enable-arrival``, with the case analysis taken off in shift); with the
shift budget of 10 ns, the ``clk`` pins keep 18.696 ns at the 40 ns capture
edge. The ``pclk`` pins show negative slack there only because that run
times ``scan_en`` as a ``clk`` input into the ``pclk`` domain under the
crossings' 10 ns bound.

The stuck-at sample (``make gate-faults``, seed 14: 48 sites drawn in six
strata over the gates' enable pins and the nets that feed only enables,
both polarities, 8 random patterns each, shifted in, captured once with
``scan_en`` low and ``test_mode`` high, and shifted out) detected the
shares below. The sites are drawn from each netlist, so the two samples
hold different sites of the same strata.

=====================  ======================  ======================
Stratum                Release 1.3 netlist     R20 netlist
=====================  ======================  ======================
SRAM port gates        0 of 16                 0 of 16
Boundary slot gates    0 of 16                 8 of 16
Labeling field gates   0 of 16                 6 of 16
Lane stores            0 of 16                 11 of 16
Descriptor entries     0 of 16                 11 of 16
Unit gates             7 of 16                 8 of 16
All                    7 of 96 (7.3%)          44 of 96 (45.8%)
=====================  ======================  ======================

In release 1.3 only the unit gates, which already took ``scan_en``, were
observable in capture. The SRAM port gates stay undetected by one capture
edge: their macro's read data leave after the falling edge and are taken
at the next rising edge, which is a shift edge. The sample has no bar; an
undetected fault was excited in some patterns and not propagated to a
captured register, or never excited by 8 random patterns.

Clock Tree
==========

The own clock check passed at every corner in both modes and found no tree
cell without a load; on the release 1.3 layout it failed on four taps. The
tree script removed six cells of the H-tree's plan (three taps whose regions
hold no clock pin, ``clk_tree_00q0q01_tap``, ``clk_tree_00q0q10_tap`` and
``clk_tree_11q2q30_tap``, and the branch cell above each), leaving 125 taps,
and every clock pin still lies nine tree cells below the pin, balance cells
aside.

==================================  ====================  ====================
Figure (own clock check)            Release 1.3 (R18)     R20
==================================  ====================  ====================
``clk`` insertion, aged slow        3.705 to 4.508 ns     3.695 to 4.434 ns
``clk`` skew, slow / typ / fast     0.413 / 0.228 /       0.351 / 0.193 /
                                    0.162 ns              0.137 ns
Tree slew, slow / typ / fast        0.424 / 0.253 /       0.399 / 0.237 /
                                    0.187 ns              0.172 ns
``clk`` tree cells                  6,192                 6,193
Balance cells                       1,394                 1,466
Tree cells without a load           4                     0
==================================  ====================  ====================

The latest ``clk`` pin at aged slow is ``g_lane[1].u_lane.left_vertex[65]``.
The own trunk check passed with 0 of 31,519 pieces outside the rule
(20,023 wide, 11,496 pin-access stubs).

Before and After
================

The sign-off's figures of R18 (the release 1.3 layout) and of this run.

==========================================  =====================  =====================
Figure                                      Release 1.3 (R18)      R20
==========================================  =====================  =====================
Power, ``power_mw``                         192.874 mW             192.325 mW
``clock_power_mw``                          73.376 mW              72.085 mW
``sequential_power_mw``                     40.643 mW              40.873 mW
``combinational_power_mw``                  1.748 mW               1.937 mW
``macro_power_mw`` (with the fixed 76 mW)   77.107 mW              77.430 mW
Setup slack, ``func``, aged slow            +0.221 ns              +0.215 ns
Hold slack, ``func``, fast                  +0.102 ns              +0.050 ns
Setup slack, ``shift``, aged slow           +0.981 ns              +0.701 ns
Hold slack, ``shift``, fast                 +0.102 ns              +0.050 ns
Synthesized cells                           87,597                 87,945
Registers                                   24,700                 24,728
Placed cells                                111,549                111,827
Cell area                                   1,404,416 um2          1,421,248 um2
Die                                         7,539,931 um2          7,543,855 um2
Static IR drop                              0.97%                  0.97%
Design rule violations                      0                      0
Lines and branches covered                  99.86%                 99.86%
Mutants caught, all modules                 86.7%                  90.0%
Mutants caught, control                     75.0%                  80.0%
==========================================  =====================  =====================


Not Run and Open
================

* The release bars have not been run on release 1.4; ``make handoff`` has
  not been run on this layout, so the hand-off views are still those of
  R19.
* The margin of the SRAM pins at typical is 2.8 ps, held by the drivers'
  distance alone: a driver legalised more than about 20 um from its pin
  would miss 0.040 ns. The placement log names such a driver but does not
  fail the layout.
* The sign-off cannot judge the SRAM pin aims, since no timer takes a pin
  limit; the own SRAM slew check alone judges them, and the drivers' input
  bound of 0.20 ns is held by the layout script alone.
* The balance cells rose from 1,394 to 1,466.
* The stuck-at sample draws from each netlist, uses 8 random patterns and
  one capture, and cannot observe the SRAM port gates; it is no ATPG and
  has no bar. With the library's flip-flop models its bench skipped bits
  in 13 of 16 chains, so it uses flip-flop models of its own with
  non-blocking updates, and every run checks that each chain shifts by its
  length. The own scan shift check, which uses the library's models,
  checks the same length with its own bench and passed.
* ``scan_en``'s transition is timed by no sign-off mode; the measurement
  above stands in.
* The picture ``doc/images/shp_layout_r20.png`` was drawn from this
  layout's final DEF by ``scripts/layout_picture.py`` (``make picture``).
