.. ===========================================================================
.. r17_reset_at_centre.rst : trial E, the core reset synchronizer at the centre
.. ===========================================================================

============================================
R17 Trial E: Core Reset Synchronizer Centred
============================================

Trial D of R16 met the insertion aim and missed setup by 1.06 ns. This
trial keeps its tree (a cell for every branch of a fork) and moves the core
reset synchronizer to the die centre. It was built in a working copy whose
layout inputs equal commit dcf5b3d (flow of commit f3e483a), from the
release 1.3 synthesis of trial D (RTL of commit 62e8d60, the same
synthesis script), with ``make build/pnr/6_final.odb`` at the flow's thread
count. The layout stages took 8.9 minutes. The figures of the first table
are the flow's own, those after it the sign-off's and the own checks' on
the final layout.

Cause of Trial D's Miss
=======================

The worst path of trial D at aged slow (flow's timing, final database) ran
from ``u_core_reset_sync.stage2`` through the test bypass multiplexer and
22 repeaters (6.2 ns) to the enable logic of the right hull engine's gate,
and from there through three buffers to a copy of that gate at the middle
level of another region: 9.4 ns from the register's clock pin, against a
capture clock 1.0 ns earlier than the launch and the gate's 0.45 ns setup.
The placer had put the synchronizer at x 299 um, beside the west reset pin,
and the reset net's repeater chain ran east to x 2,858 um and back to the
gate's logic at x 1,867 um. The same wire made 88 recovery checks at the
east registers fail (-0.44 ns). In release 1.2 the tree from the west pin
clocked the east registers about 1 ns later, which hid that wire; the
centred tree clocks every register at one latency.

The flow now moves the synchronizer's two registers and its bypass
multiplexer to 40 um east and 20 um south of the die centre after the first
global placement, before the scan chains are stitched, and fixes them there
(specification, section 6.3).

Stages
======

==================  ==============  ==============  ======================  ==========
Stage               Setup (slow)    Hold (fast)     ``clk`` arrivals (ns)   Tree slew
==================  ==============  ==============  ======================  ==========
Placement           +0.520 ns       +0.159 ns
Clock tree          +0.157 ns       +0.100 ns       3.509 to 4.328          0.378 ns
Global route        +0.139 ns       +0.100 ns       3.759 to 4.782          0.513 ns
Detailed route      +0.075 ns       +0.105 ns       3.515 to 4.628          0.453 ns
ECO and balance     +0.043 ns       +0.102 ns       4.274 to 4.630          0.448 ns
Final               +0.031 ns       +0.102 ns       4.288 to 4.650          0.450 ns
==================  ==============  ==============  ======================  ==========

The recovery group, which trial D failed by 0.44 ns at global route and in
the final layout, had +0.541 ns at global route and +0.794 ns at the end,
and the reset bypass bound (``set_max_delay`` from ``rst_n``) +1.256 and
+1.389 ns, from -0.247 and -0.045 ns. The H-tree had 342 cells, its 128 taps
included, with 54 copies of tap cells, 830 middle cells and 3,571 leaves, of which 2,300
are gate copies. The routed balance put 929 delay cells into the tree in
its first round and 465 in its second, 1,394 in all, and took the spread
from 1.113 to 0.350 ns without moving the latest arrival. At the clock tree
stage the spread was already 0.820 ns: the taps' loads differ, and their
stage takes 0.24 to 0.57 ns (trial D, routed).

Checks on the Final Layout
==========================

The own clock check (``make check-clocks``) passed at every corner in both
modes:

=========  =================  ========  ==========  =================  ========
Corner     ``clk`` arrivals   Skew      Tree slew   ``pclk`` arrivals  Skew
=========  =================  ========  ==========  =================  ========
slow       3.705 to 4.508 ns  0.413 ns  0.424 ns    1.491 to 1.802 ns  0.154 ns
typical    1.899 to 2.327 ns  0.228 ns  0.253 ns    0.777 to 0.920 ns  0.061 ns
fast       1.260 to 1.554 ns  0.162 ns  0.187 ns    0.522 to 0.612 ns  0.035 ns
=========  =================  ========  ==========  =================  ========

The ``clk`` insertion delay, the latest arrival in ``func`` at aged slow,
is 4.508 ns at ``g_hull[1].u_hull.capture[13]``, under the 5.0 ns aim.

``signoff run signoff/shp.toml -j 8 --only
bench,size,placement,slack,sdc,constrained,exceptions,routing,power
--record`` on this layout passed all nine checks and wrote the figures of
``runs/signoff.csv``: power 192.87 mW, setup +0.221 ns at aged slow, hold
+0.102 ns at fast, 87,597 synthesized cells, die 7,539,930 um2, cell area
1,404,420 um2, wire 6.577 m. A separate ``--only rtl,antenna`` run passed
both checks, the rtl check on the packed banks of commit 62e8d60 among
them. The release bars (R18) later built their layout from a clean clone
of commit 1753f11, and its final DEF and synthesized netlist were byte for
byte those of this trial. The worst slew at an SRAM address pin in the timing
check's reports was 0.712 ns at aged slow (``addr1[3]`` of
``u_record_mem``), 0.384 ns at typical and 0.278 ns at fast, under release
1.2's 0.790 ns.

Trial F: Balance Cells at the Taps
==================================

The balance may not put a small cell in front of a tap, whose input ends a
long H-tree net (R16, trial B's antenna faults). Trial F let a tap or a tap
copy take a ``clkbuf_16`` as its balance cell, as strong as the tap itself,
so that the long net ends on the same input, with an estimated delay of
0.22 ns. It reran only the ECO and final stages on trial E's detailed
route, in a working copy with that change (not committed). The first round
put 778 cells in (929 in trial E), but the pads overshot: the latest
arrival rose from 4.628 to 4.705 ns, the second round added 714 cells, and
the final spread was 0.367 ns at 4.371 to 4.737 ns, with 1,492 cells in
all, setup +0.049 ns and hold +0.093 ns (flow's figures). The estimate of
the pad's delay was short, and with it the room that the plan checks. The
change was not kept.

Open
====

* 1,394 balance cells against 239 in release 1.2's own run (515 in its
  integration notes). The tap stage's spread is where they come from.
* The DRC and LVS decks, the equivalence, gate simulation and the other
  checks run only in the release bars (run record R18).
