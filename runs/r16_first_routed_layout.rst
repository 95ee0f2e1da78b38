.. ===========================================================================
.. r16_first_routed_layout.rst : first routed layouts of release 1.3
.. ===========================================================================

==========================================
R16 First Routed Layouts of Release 1.3
==========================================

Four layouts of the clock-gated RTL with the designed ``clk`` tree were
routed to the end. Trials A and B were judged by the sign-off without the
DRC and LVS decks, trial C by its antenna and routing checks and the own
clock check at aged slow, and trial D by the flow's own figures only.
Trial A was built in a working copy with tree settings that no commit holds:
128 taps, no copies of the tap cell, and taps allowed up to 0.40 pF. Trial
B is a clean clone of commit e2e25e6 (RTL of 282c1fb, the tree's second
version), built with ``make build/pnr/6_final.odb`` and judged with
``signoff run signoff/shp.toml -j 10 --only`` every check but ``drc`` and
``lvs``. The own clock check (``make check-clocks``) ran on trial B.

Results
=======

The figures of release 1.2 (R12, with its own clock check of that run) and
of trial B are given below. Power is the sign-off's, at typical on the
workload run, with the 76 mW that the limits fix for the SRAMs.

======================================  ====================  ====================
Figure                                  R12 (release 1.2)     Trial B
======================================  ====================  ====================
Power                                   271.6 mW              187.2 mW
Clock power (sign-off's group)          47.2 mW               67.6 mW
Sequential power                        91.9 mW               40.6 mW
Macro power, fixed 76 mW included       130.6 mW              77.1 mW
``clk`` arrival at aged slow (own)      6.24 to 7.37 ns       4.52 to 5.38 ns
``clk`` arrival at typical (own)        3.19 to 3.81 ns       2.29 to 2.77 ns
``clk`` arrival at fast (own)           2.11 to 2.52 ns       1.50 to 1.85 ns
``clk`` skew at aged slow (own)         0.475 ns              0.389 ns
Clock-net slew at aged slow (own)       0.463 ns              0.634 ns
Clock-pin slew at typical (sign-off)    121 ps                142 ps
``pclk`` skew at aged slow (own)        0.067 ns              2.172 ns
Setup slack (aged slow)                 +0.186 ns             +0.174 ns
Hold slack (fast)                       +0.091 ns             +0.106 ns
Balance cells on the routed wires       239                   1,245
Clock gates in the layout               6                     2,669
Synthesized cells                       89,447                87,597
Die                                     7,733,610 um2         7,539,931 um2
======================================  ====================  ====================

The power goal is met in both trials (trial A: 185.7 mW). The SRAM clock
pins went from 54.6 to 1.1 mW, and the registers from 91.9 to 40.6 mW. The
clock tree itself draws 20 mW more than in release 1.2 (instance table of
trial A: 33.9 mW in 1,893 ungated upper cells, 18.0 mW in ungated leaves,
8.5 mW in gate copies), because it has more and larger cells.

Verdict of the sign-off on trial B: ``SIGNOFF FAIL shp (not signed off): 25
passed; failed: rtl, antenna; not applicable: frozen; not run: drc, lvs``.
Bench, coverage, mutants (86.7% and 75%), gate simulation, equivalence (with
the 2,280 gate copies), structure, crossings, timing, clocks, power, IR and
routing passed.

What Failed
===========

* ``rtl``: the sign-off's front end read each gated bank, an unpacked array
  whose words are written on different gated clocks, as a memory that it
  cannot map. Commit 62e8d60 declares those banks packed, after which the
  front end leaves no memory (checked by its memory mapping alone); the rtl
  check has not been run on it yet.
* ``antenna``: 49 clock nets, for example ``clk_tree_001q2_h_out`` on met3 at
  a balance cell's input (ratio 1,123 against 400) and the first fork's
  968 um branch into the next fork cell (540). The routed balance put small
  delay cells at the end of the H-tree's long nets and rerouted them, which
  undid the diodes of the global route.
* Own clock check: the insertion delay of 5.38 ns at aged slow is over the
  5.0 ns aim; the H-tree net into one tap and its copies had 0.634 ns of
  transition, over 0.5 ns; and ``pclk``, which the tree builder built from
  the pin and from the APB gate's output as two trees, has 2.17 ns of skew
  where the limit is 0.6 ns.
* The balance needed 1,245 cells against 239 in release 1.2, since the tree
  left 0.85 ns of spread at the clock tree stage.

Trials C and D
==============

Trial C took commit 62e8d60 with three changes, built in a working copy from
synthesis to the final layout: the routed balance puts no cell in front of
the entry, the H-tree or a tap (their nets are long, and a small cell at
their end broke the antenna rule in trial B), the copies of a tap cell stand
beside it, and the ``pclk`` tree is built from the pin alone with copies of
the APB gate as its leaves. The sign-off's antenna and routing checks
passed on it, ``pclk`` skew fell to 0.121 ns, and the own clock check at
aged slow gave ``clk`` arrivals of 4.36 to 5.21 ns, 0.389 ns of skew and
0.514 ns of transition at one tap input (over 0.5 ns). The flow's own setup
slack was -0.045 ns; the sign-off's timing was not run on it. The balance
took 1,653 cells.

Trial D gave every branch of a fork a cell of its own, and let a node's
cells reach the four quarters below directly where the two levels are short,
so that no cell drives two branches. The clock stage gave 3.49 to 4.37 ns,
global route 3.62 to 4.90 ns and the final layout 4.34 to 4.69 ns after the
balance (flow's figures), which meets the aim. Setup failed by 1.06 ns in the
flow's timing: the enables of the copied unit gates (lanes, hull engines,
merge buffer) join ``core_in_reset``, whose net reaches every copy through
about 25 buffers (9 ns of the path), and the copies at the middle level were
clocked 1.0 ns before the reset synchronizer that launches it, since the
balance padded the registers below the copies but not the copies. The flow
keeps trial C's forks (``tree_split_forks`` at 0), and trial D's forks stay
in the script as the setting's other value, until the enables of the unit
gates have a budget that holds with them.

Where the Insertion Delay Goes
==============================

The latest path of trial A at aged slow, on the extracted wires, passes
nine cells: the entry (0.49 ns), three forks (0.65, 0.66 and 0.54 ns), two
H levels (0.68 and 0.61 ns), an overloaded tap (0.80 ns), a middle cell
(0.56 ns) and a gate copy standing in for a leaf (0.51 ns), 5.56 ns in all.
Routing made each stage 0.05 to 0.25 ns slower than its placed estimate: the
clock stage took 4.17 to 5.02 ns in trial B, and the routed tree 4.22 to
5.66 ns before the balance. The next version keeps the balance off the
entry, H-tree and tap nets, places the copies of a tap cell beside it, and
builds the ``pclk`` tree from the pin alone with copies of the APB gate as
leaves; the stage count and the routed slowdown still have to come down by
about 0.5 ns for the aim.
