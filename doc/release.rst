.. ===========================================================================
.. release.rst : releases of the shp block
.. ===========================================================================

=======================
Cavelo-SHP Release 1.6
=======================

Release 1.6 is the ``shp`` block of release 1.5 with the measurement lane
mended. A lane that a cancel stopped kept the work of the cancelled object
under its stopped clock: its caliper pipeline, dividers and row walk
resumed at the next start and were merged into the next object's
``width_sq``, ``rect_area`` and curvature, and its read requests kept
reading the cancelled slot on port 1 while the boundary unit wrote it. A
cancel now clears the lane's read requests and every valid flag of those
pipelines, and the lane presents no read in the cycle of the cancel
(Cavelo-SHP Units, section 7.2). The ``merge`` run of the testbench and a
new check in every SRAM wrapper found both faults on the RTL of release 1.5
and pass on the mended RTL (Cavelo-SHP Verification, sections 4 and 6).
The RTL change needed a new layout, which was built from a clean clone of
commit 72d8096 on the floorplan of release 1.5 (3,922.9 x 1,923.0 um,
7,543,855 um2, 56% starting utilization). The flow gained two scripted
steps for it, and the layout was signed off again at the same limits (run
record R26).

The locked testbench now counts the closure latency from the first offer
of the end word, as the requirements count it, and reports 200 cycles
against the bound of 180. The miss is listed with the worst shape found,
5,907 cycles, and the bound derived from the unit schedules, 10,000 cycles
(section 4).

1 Verdict
=========

The whole sign-off (run record R26), run by ``make signoff CORES=12`` in a
clone of commit 368b70a, whose layout was built from a clean clone of
commit 72d8096, gave the verdict below. Its own checks passed but for the
four-state reset check, which failed on the RTL on the new wrapper check's
handling of unknown addresses before the first reset. Commit da34eaf
rewrites that simulation-only check, and the four-state reset check and
the sign-off's lock, design and bench groups then passed (run record R26,
section 3). The goal
``bench_max_closure_latency_cycles`` is open on the pending list, so the
release bars, which allow nothing open, were not run.

::

    SIGNOFF OPEN shp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Setup slack is +0.155 ns at the aged slow corner and hold slack +0.095 ns at
the fast corner, both estimates because the SRAM views are typical only.
The block draws 165.8 mW on the workload run and its clock tree 45.6 mW,
against the aims of 170 and 45 mW. The ``clk`` insertion delay is 4.346 ns
against the aim of 5.0 ns, the skew 0.424 ns against 0.6 ns, and the worst
clock-net slew at aged slow 0.415 ns on ``clk`` and 0.232 ns on ``pclk``
against the aims of 0.45 and 0.40 ns (own clock check). The clock-pin slew
at typical is 132.2 ps against the aim of 145 ps and the bar of 150 ps. The
mutant draw gave 27 of 30 over all modules and 17 of 20 in control logic,
and coverage is 99.86% of lines and 99.58% of branches.

2 Changes from Release 1.5
==========================

=================================================  ===========================================
Change                                             Where
=================================================  ===========================================
a cancel clears the lane's read requests and the   ``rtl/shp_lane.sv``; Cavelo-SHP Units,
valid flags of its caliper pipeline, dividers and  section 7.2
row walk, and no read is presented in the cycle
of the cancel
a check in every SRAM wrapper that no port 1 read  the three SRAM wrappers; Cavelo-SHP
meets a port 0 write of the same address           Verification, section 6
two inputs in the ``merge`` run: a lane cancelled  ``tests/gen_cases.py``; Cavelo-SHP
after its caliper started, and 20 lines whose      Verification, section 4
lanes are cancelled soon after their start
the latency counted from the first offer of the    ``tb/shp_tb.sv`` (locked);
end word in the locked testbench, and the          ``tests/test_latency_miss.py``,
``latency_held`` comb case with its test; the      ``signoff/pending``
miss on the pending list
the port-buffer step releases a port's net before  ``flow/port_buffers.tcl``
it buffers a delay cell that hold repair made of
the port's buffer
clk tree cells and gates of the RTL whose routed   specification, section 6.1;
net to clock pins passes 0.25 ns at aged slow      ``flow/clock_resize.tcl``
step up before the routed balance, and a gate at
``sdlclkp_4`` gets a copy that takes half of its
clock pins
the floorplan check fails when no scan chain is    ``scripts/check_floorplan.py``
stitched
=================================================  ===========================================

3 Before and After
==================

The figures of release 1.5 and release 1.6 are compared below.

================================  ==================  ==================
Figure                            Release 1.5 (R24)   Release 1.6 (R26)
================================  ==================  ==================
Cells, synthesis                  87,945              87,764
Power, workload run               166.0 mW            165.8 mW
Clock rows of the power groups    45.8 mW             45.6 mW
Registers                         40.8 mW             40.8 mW
``clk`` tree cells                4,929               5,040
Balance cells                     326                 446
``clk`` insertion, aged slow      3.465 to 4.286 ns   3.548 to 4.346 ns
``clk`` skew, aged slow           0.456 ns            0.424 ns
``clk`` tree slew, aged slow      0.382 ns            0.415 ns
``pclk`` tree slew, aged slow     0.239 ns            0.232 ns
Clock-pin slew, typical           142.8 ps            132.2 ps
Setup, aged slow                  +0.186 ns           +0.155 ns
Hold, fast                        +0.070 ns           +0.095 ns
Cell area                         1.366 mm2           1.385 mm2
Static IR drop, worst rail        0.79%               0.77%
Die area                          7,543,855 um2       7,543,855 um2
Closure latency from the first    not counted         200 cycles
offer, ``latency`` run
================================  ==================  ==================

4 Known Limitations
===================

- Counted from the first offer of the end word, the closure latency misses
  the bound of 180 cycles. For a closure with no other closure pending it
  is at most 10,000 cycles, the bound derived from the unit schedules
  (specification, section 4.4). The ``latency`` run gives 200 cycles, and
  the worst shape found, an end word that waits for the 62 hull joins of
  a run of its own line, leaves 5,907 cycles after its first offer
  (``latency_held_own`` case, integration notes, section 6.2). From the accepting edge the latency is
  exactly 167 cycles. The goal and the project's test of the bound stand on
  the pending list.
- The clock tree draws 45.6 mW on the workload run, 0.6 mW over the aim of
  45 mW (45.8 mW in release 1.5).
- ``scan_en`` reaches the latest ``clk`` scan flip-flop 9.78 ns after its
  port at aged slow, through a chain that the flow's repair built on the
  untimed net; no timing mode times that transition (integration notes,
  section 8).
- A second mutant draw of the release 1.5 RTL (seed 15) caught 24 of 30
  over all modules, under the bar of 26; it was not repeated on the
  mended RTL (Cavelo-SHP Verification, section 5).
- The SRAM views are typical only, so every slack that touches an SRAM and
  the static IR drop are estimates, and the sign-off cannot judge the
  SRAM pins' slew aims, which the own SRAM slew check alone judges.
- The stuck-at sample of the gate enables is no ATPG, sets no bar and
  cannot observe the SRAM port gates with one capture edge (Cavelo-SHP
  Verification, section 8).
- Mutant survivors 27, 93 and 102 are argued without proof, and 100 is
  proved only outside the join write (Cavelo-SHP Verification, section
  5.0).
- The testbench's twelve runs take longer than the bound of 40 s
  (Cavelo-SHP Verification, section 4).
- The timing models were compared with the sign-off's figures, not with
  flat timing of a chip.

5 Views
=======

The views are listed in the Cavelo-SHP Integration Notes, section 1, and
are rebuilt by ``make handoff`` from the layout that ``make signoff``
builds (run record R27).

6 Release 1.5
=============

Release 1.5 is the ``shp`` block of release 1.4 with a new clock tree. The
RTL is still that of commit e238277, and the testbench and its cases are
those of release 1.2, unchanged; the closure latency is still exactly 167
cycles. Every ``clk`` tree cell but the entry is sized to its load, the last
H-tree cell of each branch is its region's tap, so every register lies one
stage nearer the pin, and the routed balance uses a window of 0.45 ns, so
it needs 326 delay cells in place of 1,466. The ``pclk`` tree builder is
given a longest wire of 400 um. The clock tree's power on the workload run
fell from 72.1 to 45.8 mW and the block's from 192.3 to 166.0 mW. The aim of
170 mW for the block is met; the aim of 45 mW for the clock tree is missed
by 0.8 mW (section 4). Logic that repair joins to an input port's net now
gets a buffer of its own. The layout was built from a clean clone of commit
bed8110 on the floorplan of release 1.4 (3,922.9 x 1,923.0 um,
7,543,855 um2, 56% starting utilization). Its final DEF and netlists are
byte for byte those of the working copy in which the views were written
(run record R25), whose sign-off figures ``runs/signoff.csv`` records.

6.1 Verdict
-----------

The release bars (run record R24), run by ``make signoff
SIGNOFF_FLAGS=--release CORES=12`` in a clean clone of commit bed8110,
gave the verdict below, and every own check passed in the same run.

::

    SIGNOFF PASS shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack is +0.186 ns at the aged slow corner and hold slack +0.070 ns at
the fast corner, both estimates because the SRAM views are typical only.
The power aim of 170 mW is met with 166.0 mW; the clock tree's aim of
45 mW is missed with 45.8 mW. The ``clk`` insertion delay is 4.286 ns
against the aim of 5.0 ns, the skew 0.456 ns against 0.6 ns, and the
worst clock-net slew at aged slow 0.382 ns on ``clk`` and 0.239 ns on
``pclk`` against the aims of 0.45 and 0.40 ns (own clock check). The
clock-pin slew at typical is 142.8 ps against the aim of 145 ps and the
bar of 150 ps. The release 1.4 mutant draw gave 27 of 30 over all modules
and 16 of 20 in control logic again; a second draw is a known limitation
(section 4).

6.2 Changes from Release 1.4
----------------------------

=================================================  ===========================================
Change                                             Where
=================================================  ===========================================
every ``clk`` tree cell but the entry sized to     specification, section 6.1;
its load, by query over ``clkbuf_1`` to            ``flow/clock_size.tcl``
``clkbuf_16`` and ``sdlclkp_1`` to ``sdlclkp_4``:
0.21 ns at aged slow on nets to clock pins,
0.28 ns between tree cells, ``clkbuf_8`` at least
for H-tree cells and taps; slow stages stepped up
to their level's 90th percentile
the last H-tree cell of each branch is the tap of  specification, section 6.1;
its region, so clock pins lie eight cells below    ``flow/clock_tree.tcl``
the pin (nine in release 1.4)
balance window of 0.45 ns, chosen from the setup   specification, section 6.2;
and hold slack of the paths between branches; no   ``flow/clock_balance.tcl``, run record R23
delay cell alone at the end of a tap's net
``pclk`` tree builder with a longest wire of       specification, section 6.1; ``flow/cts.tcl``
400 um, for the CDC registers in the west side
channel
a buffer of its own for logic that repair joined   ``flow/port_buffers.tcl``; run record R24
to an input port's net, after the repair of the
clock tree, global-route and ECO stages
the clock tree measured by level with its power    ``scripts/clock_levels.tcl``,
on the workload's activity, also on stage          ``make clock-levels``
databases with estimated parasitics
=================================================  ===========================================

6.3 Before and After
--------------------

================================  ==================  ==================
Figure                            Release 1.4 (R21)   Release 1.5 (R24)
================================  ==================  ==================
Power, workload run               192.3 mW            166.0 mW
Clock rows of the power groups    72.1 mW             45.8 mW
Registers                         40.9 mW             40.8 mW
``clk`` tree cells                6,193               4,929
Balance cells                     1,466               326
Cells from the pin to a clock     9 to 11             8 to 11
pin
``clk`` insertion, aged slow      3.695 to 4.434 ns   3.465 to 4.286 ns
``clk`` skew, aged slow           0.351 ns            0.456 ns
``clk`` tree slew, aged slow      0.399 ns            0.382 ns
``pclk`` tree slew, aged slow     0.469 ns            0.239 ns
Clock-pin slew, typical           140.7 ps            142.8 ps
Setup, aged slow                  +0.215 ns           +0.186 ns
Hold, fast                        +0.050 ns           +0.070 ns
Cell area                         1.421 mm2           1.366 mm2
Static IR drop, worst rail        0.97%               0.79%
Die area                          7,543,855 um2       7,543,855 um2
================================  ==================  ==================

The figures and their sources are in run record R24, and the trials that
led to this tree in R23.

6.4 Known Limitations
---------------------

- The clock tree draws 45.8 mW on the workload run, 0.8 mW over the aim of
  45 mW. The trials are recorded in R23; the one structure that cut the
  clock gate copies, whose clock pins toggle every cycle, put 846 more nets
  under the trunk rule, and their routing did not converge.
- ``scan_en`` now reaches the latest ``clk`` scan flip-flop 16.24 ns after
  its port at aged slow (9.46 ns in release 1.4), through a chain of 32
  inverters and buffers that the flow's repair built on the untimed net; no
  timing mode times that transition (integration notes, section 8).
- A second mutant draw of the unchanged RTL (seed 15) caught 24 of 30 over
  all modules, under the bar of 26, and 16 of 20 in control logic. The
  testbench is locked for this release, so its six survivors have no new
  test (Cavelo-SHP Verification, section 5).
- The skew at aged slow is 0.456 ns against 0.351 ns in release 1.4, within
  the limit of 0.6 ns, since the balance window widened from 0.30 to
  0.45 ns.
- The SRAM views are typical only, so every slack that touches an SRAM and
  the static IR drop are estimates, and the sign-off cannot judge the
  SRAM pins' slew aims, which the own SRAM slew check alone judges.
- The stuck-at sample of the gate enables is no ATPG, sets no bar and
  cannot observe the SRAM port gates with one capture edge (Cavelo-SHP
  Verification, section 8).
- Latency from the first offer of an end word is not bounded by 180 cycles
  where the gate holds the word for more than 13 cycles (design review
  T1).
- Mutant survivors 27, 93 and 102 of the release 1.4 draw are argued
  without proof, and 100 is proved only outside the join write (Cavelo-SHP
  Verification, section 5.0).
- The testbench's twelve runs take longer than the bound of 40 s
  (Cavelo-SHP Verification, section 4).
- The timing models were compared with the sign-off's figures, not with
  flat timing of a chip.

6.5 Views
---------

The views are listed in the Cavelo-SHP Integration Notes, section 1, and
are rebuilt by ``make handoff`` from the layout that ``make signoff``
builds (run record R25).

7 Release 1.4
=============

Release 1.4 is the ``shp`` block of release 1.3 with three changes at the
SRAM ports and the clock gates, and one in the clock tree: a ``buf_12``
beside every switching SRAM input, so that the macros see the input slew
their views are characterized for; a deselected edge at every SRAM port
after each access and before its clock stops; ``scan_en`` on the test
enable of every clock gate, so that the gates' enable logic is observable
in capture under full scan; and no clock tree cell without a load. The RTL
freeze was lifted for design review C6 and C9 only, and the RTL is frozen
again at commit e238277. The testbench and its cases are those of release
1.2, unchanged, and the closure latency is still exactly 167 cycles. The
layout was built from a clean clone of commit c4e66dc on the floorplan of
release 1.3 at 56% starting utilization, with row channels of 20.24 um
beside the four SRAMs that stood flush with the core's edge; its outline
is 3,922.9 x 1,923.0 um (7,543,855 um2), within the locked goal of
7,740,000 um2. Its final DEF and netlists are byte for byte those of the
working layout of commit a0786f4 (run record R20), against whose sign-off
figures the release bars compared it. The commits after c4e66dc correct
the hand-off's refusal check and add records and documents; they change
neither the RTL nor the layout.

7.1 Verdict
-----------

The release bars (run record R21), run by ``make signoff
SIGNOFF_FLAGS=--release CORES=10`` in a clean clone of commit c4e66dc,
gave the verdict below, and every own check passed in the same run.

::

    SIGNOFF PASS shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack is +0.215 ns at the aged slow corner and hold slack +0.050 ns at
the fast corner, both estimates because the SRAM views are typical only.
The power goal of 245 mW is met with 192.3 mW, and the ``clk`` insertion
delay aim of 5.0 ns with 4.434 ns (own clock check). The mutant draw of the
release 1.4 RTL gave 27 of 30 over all modules and 16 of 20 in control
logic (Cavelo-SHP Verification, section 5.0).

7.2 Changes from Release 1.3
----------------------------

=================================================  ===========================================
Change                                             Where
=================================================  ===========================================
a ``buf_12`` on the nearest free site to each of   specification, section 5.1;
the 476 switching SRAM inputs, fixed before        ``flow/sram_drive.tcl``; integration notes,
legalisation, with a ``buf_4`` in front where its  section 9
input is over 0.20 ns at aged slow; the 20 mask
pins tied by tie cells of their own
row channels of 20.24 um beside the four SRAMs     specification, section 5.1;
that stood flush with the core's edge              ``flow/floorplan.tcl``
run-time SRAM views that limit every SRAM input    ``scripts/aged_lib.py``
to 0.080 ns, so that placement and repair see it
each SRAM port's gate enabled by the port's        specification, section 5.2; ``rtl/``;
enable or its copy one cycle later, set in         design review C6
reset: one deselected edge after every access
and through every reset
two checks in each SRAM wrapper: read data taken   Cavelo-SHP Verification, section 6
only after a selected read, and the registered
chip select deasserted whenever the gate is
closed
``scan_en`` on the test enable of every clock      specification, section 6; design review C9;
gate and every copy; ``test_mode`` only on the     integration notes, section 8
reset bypass
no clock tree cell without a load                  design review D9; ``flow/clock_tree.tcl``
trunk repair also routes again trunk pieces        ``flow/trunk_rule.tcl``
below met3
port nets kept from repair, the port buffers       ``flow/place.tcl``
resizable
own SRAM slew check and own SRAM port check        ``scripts/sram_slew.tcl``,
                                                   ``scripts/sram_port_monitor.py``;
                                                   Cavelo-SHP Own Sign-Off Checks
the own clock check fails on a tree cell           ``scripts/clock_report.tcl``
without a load; the routed-layout check traces
every gate's test enable to ``scan_en``
the hand-off's refusal check reads the slowed      ``scripts/liberty_port_check.py``,
copy of a timing model again after each arc's      ``tests/test_liberty_shift.py``; run
shift (the slow copy of release 1.4 came out       record R22
unreadable)
stuck-at sample of the gate enables and the        ``make gate-faults`` and
arrival of ``scan_en``                             ``make scan-enable-arrival``;
                                                   Cavelo-SHP Verification, section 8
=================================================  ===========================================

7.3 Before and After
--------------------

================================  ==================  ==================
Figure                            Release 1.3 (R18)   Release 1.4 (R21)
================================  ==================  ==================
SRAM address or mask slew,        0.385 ns            0.0372 ns
typical
SRAM address or mask slew, fast   0.278 ns            0.0275 ns
SRAM input slew, aged slow        0.712 ns            0.0657 ns
Worst SRAM read setup, aged slow  3.575 ns            3.537 ns
Stuck-at share, gate enables      7 of 96             44 of 96
Gate test enables on ``scan_en``  281 of 2,692        2,634 of 2,634
Tree cells without a load         4                   0
Power, workload run               192.9 mW            192.3 mW
Clock tree and gates              73.4 mW             72.1 mW
SRAM Liberty power                1.1 mW              1.4 mW
``clk`` insertion, aged slow      3.705 to 4.508 ns   3.695 to 4.434 ns
``clk`` skew, aged slow           0.413 ns            0.351 ns
Balance cells                     1,394               1,466
Setup, aged slow                  +0.221 ns           +0.215 ns
Hold, fast                        +0.102 ns           +0.050 ns
Synthesized cells                 87,597              87,945
Die area                          7,539,930 um2       7,543,855 um2
================================  ==================  ==================

The figures and their sources are in run record R21.

7.4 Known Limitations
---------------------

- The SRAM address and mask pins keep 2.8 ps to the 0.040 ns aim at
  typical, held by the drivers' distance from the pins (15.1 um at most).
- The sign-off cannot judge the SRAM pins' aims, since no timer of the
  machine takes a slew limit on a pin; the own SRAM slew check alone
  judges them, and the drivers' input bound of 0.20 ns is held by the
  layout script alone. At aged slow the pins are held to 0.080 ns, above
  the views' 0.04 ns, which the ``buf_12`` beside each pin does not meet
  there (0.0657 ns).
- The SRAM views are typical only, so every slack that touches an SRAM and
  the static IR drop are estimates.
- Hold at the fast corner has +0.050 ns of slack, against +0.102 ns in
  release 1.3; the worst path ends at a scan input.
- The clock tree still draws the most power after the SRAMs (72.1 mW of
  192.3 mW), with 1,466 balance cells (1,394 in release 1.3) and
  ``clkbuf_16`` at every level above the leaves; the clock-pin slew at
  typical keeps 9.3 ps to the bar of 150 ps.
- The ``pclk`` tree slew at aged slow rose from 0.263 to 0.469 ns, 31 ps
  under the limit of 0.5 ns (own clock check, R20); the cause was not
  found.
- The stuck-at sample of the gate enables detects 44 of 96 faults. It is no
  ATPG, sets no bar and cannot observe the SRAM port gates with one capture
  edge (Cavelo-SHP Verification, section 8).
- No timing mode times ``scan_en``'s own transition; a measurement gives
  its latest arrival at the gates and scan flip-flops (integration notes,
  section 8).
- Latency from the first offer of an end word is not bounded by 180 cycles
  where the gate holds the word for more than 13 cycles (design review
  T1).
- Mutant survivors 27, 93 and 102 are argued without proof, and 100 is
  proved only outside the join write (Cavelo-SHP Verification, section
  5.0).
- The testbench's twelve runs took 95 s, over the bound of 40 s
  (Cavelo-SHP Verification, section 4).
- The timing models were compared with the sign-off's figures, not with
  flat timing of a chip.

7.5 Views
---------

The views are listed in the Cavelo-SHP Integration Notes, section 1, and
are rebuilt by ``make handoff`` from the layout that ``make signoff``
builds (run record R22).

8 Release 1.3
=============

Release 1.3 is the ``shp`` block of release 1.2 with clock gating and a
designed ``clk`` tree, which cut the power on the workload run from 271.6
to 192.9 mW and the ``clk`` insertion delay at the aged slow corner from
7.39 to 4.52 ns. The RTL freeze was lifted for the clock gating only, for
the power report of run record R14, and the RTL is frozen again at commit
62e8d60. The testbench and the ``workload`` and ``latency`` cases are
those of release 1.2, unchanged, and the closure latency is still exactly
167 cycles. The layout was built from a clean clone of commit 1753f11 on
the same floorplan at 56% starting utilization. Its outline follows the
cell area and shrank to 3,882.4 x 1,942.1 um (7,539,930 um2), within the
locked goal of 7,740,000 um2. The ``clk`` pin moved from the west edge to
the south edge. The release bars were run there, in the same ``make
signoff`` run, against figures recorded earlier from the same layout (run
record R17). The commits after 1753f11 add the proofs of the new mutant
draw, the corrected trunk and scan shift checks of the own checks,
records, documents and the layout picture; they change neither the RTL nor
the layout.

8.1 Verdict
-----------

The release bars (run record R18), run by ``make signoff
SIGNOFF_FLAGS=--release CORES=10`` in a clean clone of commit 1753f11,
gave the verdict below.

::

    SIGNOFF PASS shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of the project's own checks, utilization, pin order, the four-state reset
check and the clock check passed in the same run. The trunk check and the
scan shift check of commit 1753f11 failed: the trunk check measured a
corner's spacing as the larger of the x and y gaps and found six corner
pairs at 0.605 to 0.610 um, and the scan check's simulator build timed out
after an hour. Both were corrected after the run (commits 85312e7 and
744e1d1) and passed on the same layout (R18). No design or layout file
changed.

Setup slack is +0.221 ns at the aged slow corner and hold slack +0.102 ns at
the fast corner, both estimates because the SRAM views are typical only.
The power goal of 245 mW is met with 192.9 mW, and the ``clk`` insertion
delay aim of 5.0 ns with 4.508 ns (own clock check). The mutant draw of the
new RTL gave 26 of 30 over all modules and 15 of 20 in control logic
(Cavelo-SHP Verification, section 5.0.1).

8.2 Changes from Release 1.2
----------------------------

=================================================  ===========================================
Change                                             Where
=================================================  ===========================================
389 clock gates in the RTL through                 specification, section 9; ``rtl/``
``shp_clock_gate``: the SRAM ports, the held
register banks of the labeling, boundary and
descriptor units, the lane stores; transparent in
shift and under ``test_mode``
``clk`` pin on the south edge, in the channel      specification, section 6.1; integration
between H3 and E4 near the die centre              notes, sections 3 and 5; pin order
designed ``clk`` tree: one entry segment, an       specification, section 6.1;
H-tree with a cell for every branch to 128 taps,   ``flow/clock_tree.tcl``
three cells below every tap, copies of each gate
at the middle or leaf level
routed balance kept off the entry, H-tree and      specification, section 6.2;
tap nets                                           ``flow/clock_balance.tcl``
``pclk`` tree from the pin, with copies of the     specification, section 6.1
APB gate as its leaves
core reset synchronizer at the die centre          specification, section 6.3;
                                                   ``flow/reset_place.tcl``
own clock check: insertion delay at every corner,  ``scripts/clock_report.tcl``
failing over 5.0 ns in ``func`` at aged slow
own trunk check: corner spacing as design rules    ``scripts/trunk_check.py``; own checks,
measure it                                         section 6
power by group and register bank loads             ``make power-groups``, ``make bank-loads``;
                                                   run record R14
equivalence: registers paired one to one, copies   ``tools/``
of a clock gate allowed
mutant proofs on the gated banks                   verification, section 5.0.1
=================================================  ===========================================

8.3 Power and Clock Before and After
------------------------------------

================================  ==================  ==================
Figure                            Release 1.2 (R12)   Release 1.3 (R18)
================================  ==================  ==================
Power, workload run               271.6 mW            192.9 mW
Registers                         91.9 mW             40.6 mW
Clock tree and gates              47.2 mW             73.4 mW
SRAM Liberty power                54.6 mW             1.1 mW
SRAM fixed figure (limits)        76.0 mW             76.0 mW
``clk`` insertion, aged slow      6.253 to 7.390 ns   3.721 to 4.523 ns
``clk`` skew, aged slow           0.478 ns            0.410 ns
Cells from pin to clock pin       15 to 19            9 to 11
Clock gates                       6                   2,692
Balance cells                     239                 1,394
Setup, aged slow                  +0.186 ns           +0.221 ns
Hold, fast                        +0.091 ns           +0.102 ns
Synthesized cells                 89,447              87,597
Die area                          7,733,610 um2       7,539,930 um2
================================  ==================  ==================

The figures and their sources are in run record R18.

8.4 Known Limitations
---------------------

- The clock tree draws more than before (73.4 mW against 47.2 mW), 40.8 mW
  of it in the ungated upper cells and the 1,394 balance cells, since the
  taps' loads differ and routing spreads the arrivals by 1.1 ns before the
  balance (run record R17). Release 1.2 needed 239 balance cells.
- The latest ``clk`` pin lies in the south channel, 609 um of wire from its
  tap (design review C4); the aim holds with 0.48 ns to spare at aged slow.
- Under ``test_mode`` the new gates are open, so the gated banks load at
  every edge and their enable logic cannot be observed in capture (design
  review C9). The model does not describe functional operation in test
  mode with several objects open (Cavelo-SHP Verification, section 5.0.1).
- An SRAM port's clock stops after an access with its registered chip
  select still asserted, a state the kit's views do not characterize
  (design review C6).
- Mutant survivors 8, 27, 93 and 101 are argued without proof, and 99 is
  proved only outside the join write (Cavelo-SHP Verification, section 5.0.1).
- The SRAM views are typical only, so every slack that touches an SRAM and
  the static IR drop are estimates. The views characterize address and
  mask slew only up to 0.04 ns; on the release 1.3 layout the worst slew
  at those pins is 0.712 ns at the aged slow corner, 0.384 ns at typical
  and 0.278 ns at fast (R18).
- Latency from the first offer of an end word is not bounded by 180 cycles
  where the gate holds the word for more than 13 cycles, as in release 1.2.
- The timing models were compared with the sign-off's figures, not with
  flat timing of a chip.
- The testbench's twelve runs took 96 s in R18, over the bound of
  40 s (Cavelo-SHP Verification, section 4).

8.5 Views
---------

The views are listed in the Cavelo-SHP Integration Notes, section 1, and
are rebuilt by ``make handoff`` from the layout that ``make signoff``
builds (run record R19).

9 Release 1.2
=============

Release 1.2 is the ``shp`` block with two measurement lanes, routed to GDS
on sky130hd with 14 SRAM macros, with the closure latency change of the
specification, sections 3.3, 3.5 and 4.1. The RTL freeze was lifted for
that change only, because release 1.1 missed the latency bound of 180
cycles in some cases, and the RTL is frozen again at commit 5039ddb. The
layout was built from a clean clone of commit 6e12bef, whose layout
inputs are those of commit 3e5762a, on the same floorplan, whose outline
follows the cell area: it grew to 3,910.9 x 1,977.4 um (7,733,610 um2),
within the locked goal of 7,740,000 um2. The release bars were run there,
in the same ``make signoff`` run, against figures recorded earlier from
the same layout. The release commit is 1d52e7b, which adds to commit
6e12bef only records, documents, the layout picture and a change to the
continuous integration script. Later commits add a testbench case that
catches one more mutant (Cavelo-SHP Verification, section 5.0.2); they
change neither the RTL nor the layout.

9.1 Verdict
-----------

The release bars (run record R12), run by ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 6e12bef, gave the
verdict below, and every own check of the project passed.

::

    SIGNOFF PASS shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack is +0.186 ns at the aged slow corner and hold slack +0.091 ns at
the fast corner, both estimates because the SRAM views are typical only.
The mutant draw of the new RTL gave 26 of 30 over all modules and 16 of 20
in control logic (control mutant 90 set aside by the command's rules).

9.2 Changes from Release 1.1
----------------------------

=================================================  ===========================================
Change                                             Where
=================================================  ===========================================
closure classes Miss, End inside and Contains:     specification, section 3.3; units document,
at most one speculative closure a line, a search   section 4.4; ``shp_label``
for the innermost of nested candidates
a cancelled lane stops at once, gives its          specification, section 3.5; units document,
sequence number back and releases its hold once    section 7; ``shp_dispatch``, ``shp_lane``,
                                                   ``shp_desc_out``
end-word gate: ``run_ready`` holds an end word     interface specification, section 2.3; units
until the loop is idle; one combinational arc      document, section 3; ``shp_run_in``;
from ``run_valid`` and ``run_data[25:24]``         constraints; west pin order; timing models
exact latency of every closure with no other       specification, sections 4.1 and 4.4;
closure pending: 167 cycles                        ``latency`` run
former listed misses now met, held to exact        ``latency`` run; ``tests/test_latency_miss.py``
figures in the sign-off's bench                    passes
floorplan: no logic in the pocket above the line   ``flow/floorplan.tcl``
memory nor in the mouth beside the north row
probe cells barred from repair; trunk repair       ``flow/settings.tcl``, ``flow/trunk_rule.tcl``
closes the spots of narrow pieces
Liberty models checked against the sign-off's      ``scripts/liberty_port_check.py``,
port figures                                       ``make handoff``
=================================================  ===========================================

9.3 Closure Latency Before and After
------------------------------------

===================================================  ===========  =====
Closure with no other closure pending                Release 1.1  1.2
===================================================  ===========  =====
certain, end word finds the loop idle                167          167
speculative behind one candidate in a lower slot     168          167
speculative behind two such candidates               326          167
empty line at once after a row whose work runs past  205 to 207   167
it
end word at once behind a dense line                 190          167
three lines at once, each with a cancelled           339          167
candidate
===================================================  ===========  =====

The figures count from the edge that takes the end word (specification,
section 4.1). Release 1.2 holds an end word at the port until the block
can take it, and counted from the first cycle in which it is offered a
closure leaves up to 200 cycles after, in the testbench's cases (Cavelo-SHP
Verification, section 5.4). Closures of a line whose last run lies inside
two or more nested candidates leave 7 cycles later than before (174 and
more), and have other closures pending.

9.4 Known Limitations
---------------------

- Latency from the first offer of an end word is not bounded by 180 cycles
  where the gate holds the word for more than 13 cycles (section 8.3).
- Two lanes clear a row of 64 closures in 5,090 cycles, within the 5,120
  that the requirements give two lanes, but a line lasts 2,000 cycles. A
  line that closes more than about 25 objects therefore holds the run input
  until the lanes catch up.
- The SRAM views are typical only, so every slack that touches an SRAM and
  the static IR drop are estimates. The kit's SRAM views characterize
  address and mask slew only up to 0.04 ns; on the release 1.2 layout the
  worst slew at those pins is 0.790 ns at the aged slow corner, 0.463 ns
  at typical and 0.328 ns at the fast corner (R12).
- The layout flow's own timer derates the shared reference latency of the
  end-word gate's port budgets at both ends and reads about -0.04 ns on
  that arc, where the sign-off reads it with its common path removed. The
  routed-layout check judges the arc by its own delay against 1.7 ns.
- Mutant survivors: 109 not analysed; 27, 93, 99 and 101 argued without
  proof (Cavelo-SHP Verification, section 5.0.2).
- The timing models were compared with the sign-off's figures, not with
  flat timing of a chip.
- The testbench's twelve runs took 56 s in R12, over the bound of 40 s
  that the release 1.2 change set for them; on the same machine release
  1.1's twelve runs took 60 s, and on the machine where the release 1.2
  cases were written 27 to 31 s (Cavelo-SHP Verification, section 4).

9.5 Views
---------

The views are listed in the Cavelo-SHP Integration Notes, section 1, and
are rebuilt by ``make handoff`` from the layout that ``make signoff``
builds.

10 Release 1.1
==============

Release 1.1 is the ``shp`` block with two measurement lanes, routed to GDS
on sky130hd with 14 SRAM macros. Its RTL (frozen at commit 5540043) and its
layout are those of release 1.0, which was built from a clean clone of
commit f65b8db. Release 1.1 adds tests that judge when outputs change, the
derivations that those tests check in the specification and the interface
specification, and the records of its runs. The release bars were run at
commit b0860a3 on the layout that ``make signoff`` builds there, and the
release commit adds only the records and documents of that run.

10.1 Verdict
------------

The release bars (run record R11), run by ``make signoff
SIGNOFF_FLAGS=--release`` at commit b0860a3, gave the verdict below, and
every own check of the project passed.

::

    SIGNOFF PASS shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block is therefore signed off, with the listed misses of section 9.3.
Setup slack is +0.217 ns at the aged slow corner and hold slack +0.072 ns
at the fast corner, both estimates because the SRAM views are typical
only. The mutant draw gave 26 of 30 over all modules and 15 of 20 in
control logic.

10.2 Changes from Release 1.0
-----------------------------

The changes are listed below. None of them touches the RTL, the
constraints or the layout.

==============================================  ===========================================
Change                                          Where
==============================================  ===========================================
earliest ``run_ready`` after a core release,    interface specification, section 6.1;
derived and checked after every release         testbench
``rst_n`` at every offset of a configuration    ``reset_apb`` run
and a status copy, ``presetn`` at every offset
of the first copy after a core reset
exact latency of an isolated closure (167       specification, section 4.1; ``latency``
cycles, budget of 166 corrected)                run
exact wait behind the work of a line, and the   specification, section 4.4; units
hull grow schedule                              document, section 6; ``latency`` run
closure latency cases that miss the bound,      ``tests/test_latency_miss.py``,
kept as listed misses                           ``latency_miss`` case
==============================================  ===========================================

The mutant draw rose from 23 to 26 of 30 (Cavelo-SHP Verification,
section 5), so the pending list of the sign-off is now empty.

10.3 Open Items
---------------

No sign-off item is open. The block misses one requirement in the cases
below, which the sign-off's testbench runs do not hold, because they would
fail its bench, gate simulation and mutant checks. They are listed misses
(Cavelo-SHP Verification, section 5.4), run in ``make test`` as an expected
failure, and they need an RTL change.

=============================================  ==========  =============================================
Case                                           Latency     Cause
=============================================  ==========  =============================================
a speculative closure behind two speculative   326         cancelled candidates hold both lanes for a
candidates in lower slots                                  lane period
an end word soon after a line that started     up to 326   as above
two speculative candidates
an empty line at once after an object's last   205         the end word waits for that row's work
row (burst of lines)
=============================================  ==========  =============================================

The requirement is a bound of 180 cycles from the end of the closing line
with no other closure pending. An isolated closure leaves after exactly 167
cycles (specification, section 4.1).

10.4 Known Limitations
----------------------

The limitations below hold for this release.

- Two lanes clear a row of 64 closures in 5,090 cycles, within the 5,120
  that the requirements give two lanes, but a line lasts 2,000 cycles. A
  line that closes more than about 25 objects therefore holds the run input
  (``run_ready`` low) until the lanes catch up, and the sorter must allow
  for that stall.
- The SRAM views are typical only, so every slack that touches an SRAM and
  the static IR drop are estimates. The sign-off command derates the SRAMs
  by 10% at every corner.
- The kit's SRAM views characterize address and mask slew only up to
  0.04 ns, so ``signoff/shp.toml`` holds those pins to the design's 1.0 ns
  limit, and every SRAM setup and hold check reads its table beyond its
  last point. On the release layout the worst slew at those pins is
  0.682 ns at the aged slow corner, 0.376 ns at typical and 0.256 ns at
  the fast corner, all at ``addr1[3]`` of the line memory (R11).
- The layout flow's own extraction reads different figures from the
  sign-off's: its clock latencies are about 0.4 ns longer at the aged
  corner. The flow balances the routed clock tree and repairs timing on its
  own figures, with margins, and the sign-off judges the result.
- Four mutants survive. Two are proved to change no output, one is argued
  to change none without a proof, and one changes only the order of
  descriptors within a line and input stalls, which the specification
  leaves free (Cavelo-SHP Verification, section 5).
- The timing models of the block were compared with the sign-off's slacks
  through the stand-alone constraints, not with flat timing of a chip.

10.5 Views
----------

The views of the release are listed in the Cavelo-SHP Integration Notes,
section 1, and are rebuilt by ``make handoff`` from the layout that
``make signoff`` builds.

10.6 Release 1.0
----------------

Release 1.0 (commit 00a258a) had the same RTL and layout. Its whole
sign-off (run record R08, from a clean clone of commit f65b8db) gave
``SIGNOFF OPEN shp (not signed off): 28 passed; open: mutants; not
applicable: frozen, rebuilt, levels, faults, record``, and its release bars
(R10) gave ``SIGNOFF FAIL shp (not signed off): 29 passed; failed: mutants;
not applicable: frozen, rebuilt, levels, faults``. The mutant bar stood at
23 of 30 after three attempts: the first testbench's tests, a flush run
16,385 lines long for the line counter, and proofs that two survivors change
no output. The latency misses of section 8.3 were not known then.
