.. ===========================================================================
.. integration.rst : placing the shp block in the chip
.. ===========================================================================

=============================
Cavelo-SHP Integration Notes
=============================

``shp`` is placed in the chip as one hard macro. It is a single flat level
on sky130hd with 14 sky130 SRAM macros inside. The run input enters on the
west edge and the descriptor output leaves on the east edge, APB is on the
north edge, and the test ports and, from release 1.3, the core clock
``clk`` are on the south edge. One ``VDD`` and one ``VSS`` net are supplied
at the met5 strap ends on the west and east edges. Every view named here is
written by ``make handoff`` into ``build/handoff/`` from the final routed
database, and none is kept in the repository.

The figures below are those of release 1.3. They were measured on the final
layout of commit 1753f11 (the layout flow of commit dcf5b3d, trial E of run
record R17), on its hand-off views and in timing sessions run on them (run
R19), unless the sign-off of the same layout is named: the release bars of
release 1.3 (R18), or the sign-off's record run and the own clock check of
R17. R18 rebuilt the layout in a clean clone, and its final DEF and netlist
are byte for byte those from which R17 and R19 worked; its slack tables
equal R17's. The sign-off command of R18 ended with ``SIGNOFF PASS shp: 30
passed; not applicable: frozen, rebuilt, levels, faults``, and its own
checks are given in R18. Its trunk check, of commit 1753f11, took the
larger of the x and y gaps as the spacing of two corners and failed on six
corner pairs at 0.605 to 0.610 um. The check of commit 85312e7 measures
corners as design rules do and passes on the same DEF (section 5.2). The
items that remain open are listed in section 11.

Sections 8 and 9 describe release 1.4 ahead of its release bars: the scan
rule that puts every clock gate's test enable on ``scan_en``, the
deselected edge of the SRAM ports and the drivers at the SRAM inputs. Their
figures come from the working layout of commit a0786f4 and its sign-off
with ``--record`` and own checks (run record R20). The hand-off views of
``make handoff`` have not been written from that layout yet, so every other
section and every view still describe release 1.3.

1 Views
=======

The views handed to chip integration are listed below, with the sizes that
R19 wrote.

======================================  ===============================================================  ==================
View                                    Content                                                          Size (bytes, R19)
======================================  ===============================================================  ==================
``shp.gds``                             layout with the standard-cell and SRAM layouts merged, pin       230,009,508
                                        shapes on datatypes 16 and 20
``shp.lef``                             abstract: outline, signal pins, met5 supply pins, obstructions   115,072
``shp_slow.lib``                        timing model, ``func`` mode, aged slow corner                    615,440
                                        (``ss_100C_1v60_aged``), library ``shp_slow``
``shp_typical.lib``                     timing model, ``func`` mode, typical corner (``tt_025C_1v80``),  719,550
                                        library ``shp_typical``
``shp_fast.lib``                        timing model, ``func`` mode, fast corner (``ff_n40C_1v95``),     732,770
                                        library ``shp_fast``
``shp.v``                               final netlist, without tap, fill and decap cells                 22,225,633
``shp_pg.v``                            final netlist with supply connections, decap cells included      53,831,837
``shp_slow.spef``, ``shp_fast.spef``    parasitics at maximum and minimum RC (``shp_typical.spef`` at    195,159,905,
                                        nominal RC serves the typical model)                             191,259,089
                                                                                                         (typical
                                                                                                         192,906,950)
``sdc/shp_MODE_CORNER.sdc``             stand-alone constraints, one file for each of ``func`` and       82,153 to 82,202
                                        ``shift`` at each corner                                         each
``pin_order.txt``                       pin order of the west and east edges                             9,919
``trunk_segments.txt``                  every clock trunk segment with its layer, width and status       4,124,306
======================================  ===============================================================  ==================

R19 ran ``make handoff CORES=4 PNR_THREADS=4`` in a working copy on the
final layout of R17. At commit 1753f11 the target wrote every view above
but the trunk report and stopped there, on the six corner pairs of section
5.2. At commit 85312e7, with the corrected trunk check, it wrote the trunk
report and ran the sign-off's slack run, the constraint check and the two
model checks, which all passed (run record R19).

The three timing models contain one cell, ``shp``, and were each written in
a session that loaded only their own corner, so that no slow delay reaches
the fast model. They were written from the ``func`` constraints without the
input driving cells, because a driving cell's delay would be counted into
every arc, the clock arcs included. The chip's own drivers take its place.
The models leave out the exceptions that name a ``-to`` or ``-through``
point, such as the 10 ns bounds between the two clocks, so they may be
tighter than the block on those paths.

2 Outline and Layers
====================

The outline is given below, from the final DEF and the abstract of R19, and
the areas from the sign-off of R18.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die (macro size)       3,882.40 x 1,942.08 um, origin at (0, 0)
Die area               7.540 mm2
Core                   3,841.92 x 1,898.56 um
Core inset             20.24 um (west, east), 21.76 um (south, north)
Macro class            BLOCK
Cell area              1.404 mm2 (R18)
Utilization            56.0% at the floorplan, 59.2% at the end (R18)
=====================  ==========================================

The floorplan sizes the core from the synthesized cell area at a starting
utilization of 56%, so the outline shrank with the release 1.3 logic from
the 7,733,610 um2 of release 1.2 (R12) to 7,539,931 um2. The utilization
figures are the own check's, which passed in R18 and counts 60.2% at the
end with the tap cells, as the sign-off does.

Inside the block, signals are routed on met1 to met4 and the clock trunks
on met3 and met4. The power grid uses the met1 rails, met4 straps 1.6 um
wide, and met5 straps 3.2 um wide running west to east. Of the 44 met5
straps, 42 run from edge to edge, one every 45 um with the nets
alternating, and two shorter straps lie over the SRAM rows, a ``VDD`` strap
at y 32.30 um and a ``VSS`` strap at y 1,898.90 um. The abstract obstructs
li1 and met1 to met4 over the whole die, and met5 only along its straps.
The chip may therefore route met5 over the block in the gaps between straps
(41.8 um between edge-to-edge straps), at the usual met5 spacing to them.
Sky130 has no layer above met5.

3 Signal Pins
=============

Every signal pin lies on the die edge of its interface, as listed below
from the final DEF. Buses rise by one bit per pitch from south to north on
the west and east edges and from west to east on the north and south edges,
but for ``run_data[24]`` and ``run_data[25]``, which stand beside
``run_ready`` so that the end-word gate's four pins are neighbours.

=================  =====  =====  ====  ======================  =======  =============================================
Interface          Edge   Layer  Pins  Span (um)               Pitch    Order
=================  =====  =====  ====  ======================  =======  =============================================
Run input and      west   met3   35    y 925.14 to 1,017.62    2.72 um  ``run_data[15:0]``, ``rst_n``, ``run_valid``,
core reset                                                              ``run_data[24]``, ``run_ready``,
                                                                        ``run_data[25]``, ``run_data[23:16]``,
                                                                        ``run_data[31:26]``
Descriptor output  east   met3   130   y 795.94 to 1,146.82    2.72 um  ``desc_data[127:0]``, ``desc_valid``,
                                                                        ``desc_ready``
APB, APB clock     north  met2   83    x 140.07 to 290.95      1.84 um  ``pclk``, ``presetn``, ``apb_psel``,
and reset                                                               ``apb_penable``, ``apb_pwrite``,
                                                                        ``apb_pready``, ``apb_pslverr``,
                                                                        ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``
Test               south  met2   34    x 140.07 to 200.79      1.84 um  ``test_mode``, ``scan_en``, ``scan_in``,
                                                                        ``scan_out``
Core clock         south  met2   1     x 1,831.03                       ``clk``
=================  =====  =====  ====  ======================  =======  =============================================

The met3 pins are 0.80 x 0.30 um and the met2 pins 0.14 x 0.49 um, each at
the die edge. ``clk`` is no longer on the west edge, which holds 35 pins,
centred on the die's height as before. ``pin_order.txt`` lists every west
and east pin with its position, and the pin check (which also requires
``clk`` on the south edge) found both edges in the floorplan's order and
places, in R19 and in the own checks of R18. The ports and their
functions are specified in the Cavelo-SHP Interfaces document, section 1.

4 Supplies
==========

The block has one supply and one ground, with pins on the met5 strap ends
only, as given below from the abstract of R19.

=====  ====  ==============================  ===================================================
Net    Pins  Straps (strap centre)           Pin shape
=====  ====  ==============================  ===================================================
VDD    42    21, y = 89.26 + 90k um, k 0-20  met5, 6.0 x 3.2 um, x 0 to 6 and 3,876.40 to 3,882.40
VSS    42    21, y = 44.26 + 90k um, k 0-20  met5, 6.0 x 3.2 um, x 0 to 6 and 3,876.40 to 3,882.40
=====  ====  ==============================  ===================================================

The two short straps over the SRAM rows (section 2) end inside the block
and have no pin. The block's static IR drop is judged with the grid fed from
the pins alone, so the chip grid must reach every one of them on both
edges. The drop of the chip grid up to the pins and the drop inside the
block add, and the specification's limit of 3% per rail holds for their
sum. The figures are below.

=================================  ==========================  ====================
Figure                             Value                       Run
=================================  ==========================  ====================
Power, workload run                192.9 mW (107 mA at 1.8 V)  R18
Static IR drop inside the block    0.97% (17.5 mV), worst      R18
                                   rail (``VSS``; ``VDD``
                                   0.95%, 17.1 mV)
Limit per rail, chip and block     3% (54 mV)                  specification
Share left to the chip grid        2.03% (36.5 mV)             3% less 0.97%
=================================  ==========================  ====================

The chip grid must therefore deliver the block's current at every supply
pin with no more than 2.03% of drop on each rail, from the chip's supply to
the block's pins. Release 1.2 drew 271.6 mW with 1.35% of drop (R12). The
worst points of both rails lie beside each other, at a tap of the ``clk``
tree and its copy near x 1,740 to 1,772 um, y 642 um (R18). The SRAMs'
share of the power is taken from their views alone, so the power and the
drop are estimates.

5 Clocks
========

``clk`` enters on the south edge (met2, x 1,831.03 um) and ``pclk`` on the
north edge (met2, x 140.07 um). Each drives its own tree, and the two
clocks are asynchronous.

Release 1.3 moved ``clk`` from the middle of the west edge to the south
edge, at the mouth of the 60 um channel between the hull memory H3 (up to
x 1,800.96 um) and the edge memory E4 (from x 1,860.96 um), 110 um west of
the die centre. From there one entry segment of about
1,080 um reaches the die centre, where the west pin needed about 1,950 um
and two segments, which takes one cell stage (about 0.6 ns at the aged slow
corner) off every clock path (specification, section 6.1). The chip's clock
route must therefore reach the block's south edge at that channel, and
``clk`` has left the west pin order (section 3). The constraints assume a
``sky130_fd_sc_hd__buf_4`` driving each clock pin.

5.1 Clock Tree
--------------

The ``clk`` tree was laid out by the flow's script to the plan of the
specification, section 6.1. The ``clk`` pin drives one ``clkbuf_16`` 8 um
inside the core's south edge, in the channel, and its one segment runs north
to the two cells of the first fork at the die centre. From there an H-tree
of ``clkbuf_16`` cells, with a cell of its own for every branch of a fork,
splits the register band in x three times and then in y, x, y and x, down to
128 taps. The H-tree holds 342 cells, the taps included, and 54 copies of
tap cells stand beside the taps that one cell could not drive. Below each
tap every register and SRAM clock pin lies three cells down, through the
tap, a middle cell and a leaf: 830 middle cells and 3,571 leaves, with
2,300 copies of clock gates among them (the flow's counts, R17). A register is
therefore nine cells from the pin, or more where a balance cell stands in
front of its branch. The layout holds 2,692 clock gates: the 389 gates of
the RTL, each placed as one of its own copies, 2,300 copies in the ``clk``
tree and three copies of the APB register gate in the ``pclk`` tree (final
DEF, R17). ``pclk`` has a small tree of its own from the north pin, built
by the tree builder with those three copies as leaves.

Routing adds delay unevenly across the die, so the tree is balanced again on
the routed wires. The ECO stage reads the extracted arrival at every
register and SRAM clock pin, takes the latest as the target, and puts a
delay cell in front of each branch whose pins all arrive more than 0.3 ns
early, but not in front of the entry, the H-tree or a tap (specification,
section 6.2). Two rounds, each followed by incremental routing and a new
extraction, put 929 and 465 delay cells, 1,394 in all, into the ``clk``
tree of this layout, took the spread of the arrivals from 1.113 to 0.350 ns,
and left the latest arrival within 5 ps of where it was (the flow's
figures, R17). Release 1.2 needed 239 such cells (R12).

The insertion delay and skew of each tree, with the clocks propagated and
the 5% on-chip variation of the constraints, are given below from the own
clock check of R17, which gave the same figures in ``func`` and ``shift``.
The insertion delay runs from the least early arrival to the largest late
arrival over the register and SRAM clock pins, and the skew is the spread of
the late arrivals. The tree slew is the worst over every pin of the tree,
the clock-pin slew the worst at a register or SRAM clock pin (the check's
slew report).

=========  =======  =================  ========  ==========  ==============
Clock      Corner   Insertion delay    Skew      Tree slew   Clock-pin slew
=========  =======  =================  ========  ==========  ==============
``clk``    slow     3.705 to 4.508 ns  0.413 ns  0.424 ns    263 ps
``clk``    typical  1.899 to 2.327 ns  0.228 ns  0.253 ns    146 ps
``clk``    fast     1.260 to 1.554 ns  0.162 ns  0.187 ns    102 ps
``pclk``   slow     1.491 to 1.802 ns  0.154 ns  0.263 ns    232 ps
``pclk``   typical  0.777 to 0.920 ns  0.061 ns  0.157 ns    128 ps
``pclk``   fast     0.522 to 0.612 ns  0.035 ns  0.115 ns    90 ps
=========  =======  =================  ========  ==========  ==============

The ``clk`` insertion delay at the aged slow corner, the latest arrival in
``func``, is 4.508 ns, under the release 1.3 aim of 5.0 ns (release 1.2:
7.37 ns, R14). The specification's limits are 0.6 ns of skew and 0.5 ns of
slew on the clock nets at every corner, with a sign-off bar of 150 ps at
every clock pin at the typical corner. The worst clock pin at typical, a
boundary slot register behind a gate copy, has 146.4 ps, 3.6 ps under that
bar (release 1.2: 120.7 ps, R12). The sign-off's clock check (R18) passed.
By its own reckoning it measures 0.391 ns of ``clk`` skew and 146.55 ps of
clock-pin slew at typical, at a register of the same bank, and of the 233
``clk`` port registers the farthest from their mean arrival lies 0.180 ns
from it at the aged slow corner, against its limit of 0.5 ns (0.060 ns for
the 60 on ``pclk``). The Liberty models carry the insertion delays as clock
tree path arcs, so the chip's tree can balance its own registers on the
block's ports against them.

5.2 Trunk Rule
--------------

Every clock net above the leaf cells is a trunk net. It is routed on met3
and met4 at twice the minimum width and spacing, 0.6 um wide at 0.6 um
spacing on both layers, and goes down to met1 or met2 only in pin-access
stubs of at most 5 um. The trunk spacing also holds against the
supply wires, from which the router alone keeps only the layer's own
0.3 um. After detailed routing every wide trunk piece is therefore measured
against the supply shapes, and a trunk net found too near is routed again
with the supply shape blocked by the extra 0.3 um. The delay cells of the
balance drive trunk nets and take the rule as they are placed. The power
grid puts the met3 pads of its via stacks on a met3 track, so that a trunk
wire crossing a strap column keeps 0.895 um from them.

The chip's nets to ``clk`` and ``pclk`` are trunks of the same kind and
should keep the same rule, the spacing to supply wires included, up to the
pins. For ``clk`` that is the route up to the south edge at the channel.
The trunk check
on the final DEF (R19, commit 85312e7) found 2,626 trunk nets and 32,289
pieces, of which 20,923 are wide pieces on met3 and met4 and 11,366 are
pin-access stubs, with none off its layer or width, and measured 887,395
pairs of a wide piece and a nearby wire with none under the rule's
spacing. It left out four trunk nets that drive nothing: the outputs of
four taps with no load, such as ``clk_tree_00q0q01_tap_out``.

The check of commit 1753f11 took the larger of the x and y gaps as the
spacing of two wires that lie apart in both x and y, and on this DEF it
found six such corner pairs on two trunk nets, against signal wires, which
meet the rule as a design rule measures corners:

=========================================  =====  =======================  ====================
Trunk net                                  Layer  Other wire               Corner spacing
=========================================  =====  =======================  ====================
``clk_tree_10q0q10_tap_out``               met4   ``net2032``              0.610 um (gaps 0.470
                                                                           and 0.390 um), 4 pairs
                                                                           near x 2,002, y 842
``clk_tree_10q0q31_tap_out_mid470_out``    met3   ``u_boundary._08576_``   0.605 um (gaps 0.565
                                                                           and 0.230 um), 2 pairs
                                                                           near x 2,305, y 782
=========================================  =====  =======================  ====================

The corrected check measures the distance between the nearest corners
there, as the router does when it keeps the rule's spacing (Cavelo-SHP Own
Sign-Off Checks, section 6). The chip's own trunk checks should measure
corners the same way, or leave 0.61 um where they do not.

6 Port Timing
=============

The port budgets below count from the mean clock arrival at the block's
registers, in both modes (4.076 ns for ``clk`` at the aged slow corner in the
sign-off's clock check, R18). Every input is assumed driven by
``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF.

===========  ===========  ==============  ==============  ==============================
Ports        Clock        Input delay     Output delay    Minimum delay
===========  ===========  ==============  ==============  ==============================
``run_*``    ``clk``      4.0 ns          4.0 ns          0 ns
``desc_*``   ``clk``      5.0 ns          5.0 ns          0 ns
``apb_*``    ``pclk``     9.0 ns          9.0 ns          0 ns
``scan_*``   both         25% of period   25% of period   0 ns
===========  ===========  ==============  ==============  ==============================

A timer without the block's clock tree cannot count from that mean, so the
written constraints give each delay as a plain value against the clock
edge at the port. An input delay gains, and an output delay loses, the
clock arrival at the reference register nearest the mean, late for the
maximum delays and early for the minimum ones. The arrivals used are
given below (R19, the views of release 1.3), and each file states its own
in its first lines, with its reference register. Both modes of a corner use
the same arrivals.

========  ===============  ===============  ===============  ===============
Corner    ``clk`` early    ``clk`` late     ``pclk`` early   ``pclk`` late
========  ===============  ===============  ===============  ===============
slow      3.872 ns         4.280 ns         1.549 ns         1.712 ns
typical   1.996 ns         2.206 ns         0.808 ns         0.893 ns
fast      1.335 ns         1.475 ns         0.544 ns         0.601 ns
========  ===============  ===============  ===============  ===============

The ``clk`` arrivals are 0.85 to 2.83 ns earlier than those of release 1.2
(7.113 ns late at the slow corner, R13), so every ``clk`` port delay of the
release 1.2 files changes. At the slow corner, for example, ``run_data`` has
a maximum input delay of 8.280 ns and ``desc_data`` a maximum output delay
of 0.720 ns against the ``clk`` edge at the pin. The written constraints,
read with ``shp.v`` and the SPEF of their corner, one corner in each
session of the timer, give the worst slacks below (the constraint check
of ``make handoff``, R19). Each equals the sign-off's slack run of the same
layout to within 0.1 ps, against a tolerance of 10 ps, and the check
passed.

=======  ========  ============  ===========
Mode     Corner    Setup slack   Hold slack
=======  ========  ============  ===========
func     slow      0.221 ns      0.360 ns
func     typical   1.138 ns      0.194 ns
func     fast      1.333 ns      0.102 ns
shift    slow      0.981 ns      0.360 ns
shift    typical   5.446 ns      0.194 ns
shift    fast      6.996 ns      0.102 ns
=======  ========  ============  ===========

The worst setup path at the slow corner lies inside the block, in lane 0,
with 0.221 ns. At the typical and fast corners the worst setup path is the
end-word gate's arc from ``run_data[24]`` to ``run_ready``, with 1.138 and
1.333 ns; at the slow corner that arc keeps 0.576 ns (release 1.2: 0.699
ns), and the arc from ``run_valid`` keeps 0.841 ns of hold slack there and
0.245 ns at the fast corner (the sign-off's slack check, R17). The worst
setup slack of ``shift`` at the slow corner is the recovery of the registers
from ``rst_n``, whose release reaches them through the synchronizer's test
bypass at the die centre (section 7). The chip's side of each path must
keep to its budget. The port delays of a constraint file are right only for
the layout they were written from, and they are written again with every
view.

6.1 End-Word Gate in the Timing Models
--------------------------------------

From release 1.2, ``run_ready`` depends within the cycle on ``run_valid``,
``run_data[24]`` and ``run_data[25]`` through the end-word gate (Cavelo-SHP
Interfaces, section 2.3). This is the block's only path from an input to an
output. The run port budgets leave it 10 - 4.0 - 4.0 - 0.3 = 1.7 ns at the
slow corner, and its minimum delay must exceed the 0.05 ns hold uncertainty.
Each timing model must therefore hold a combinational arc from each of the
three inputs to ``run_ready``, and the chip times the path from its own
drivers of those inputs through the block to its own receiver.

``make handoff-liberty-check`` reads the three models and times each one
alone in the open timer, as the only cell of a netlist with the block's
ports, under the ``func`` constraints written for its corner. Its results
are compared with the sign-off's timing of the same layout, one corner to a
session, and the check fails in the cases below.

==============  ================================================================================
Item            Fails when
==============  ================================================================================
Gate arcs       a model lacks a combinational arc from ``run_valid``, ``run_data[24]`` or
                ``run_data[25]`` to ``run_ready``, or has one between any other input and output
Gate path       the slack of the path into ``run_ready`` that the sign-off reports as worst,
                setup or hold, is more than 25 ps from the sign-off's, or the sign-off's worst
                setup path there does not start at one of the three inputs
Outputs         the setup or hold slack at an output is more than 25 ps from the sign-off's
Inputs          the setup or hold slack at an input exceeds by more than 25 ps the sign-off's
                least slack on a path that starts there
Missing input   a model, a constraint file, the sign-off's timing report or the timer is missing,
                or a model cannot be read
==============  ================================================================================

The written constraints keep their 5% derates, driving cells and 10 fF
loads in these sessions, and lose only the SRAM derates, which name cells
that a model does not contain. The models' delay arcs (clock to output and
the gate) carry no on-chip variation, while their setup and hold arcs
include it. The chip must therefore apply its own 5% derates to the
block's cell, as the written constraints do. Without them, the setup slack
at ``desc_valid`` in the release 1.3 slow model reads 2.201 ns against the
sign-off's 1.873 ns, and with them 1.862 ns (a session of R19 on the slow
model alone, with the derates left out).

The tolerance comes from the release 1.1 models (R09) checked against the
sign-off of the same layout (R11). The largest difference at an output was
11.5 ps at the slow corner (setup at ``scan_out[13]``, with the model on the
pessimistic side), 5.4 ps at typical and 2.9 ps at fast. No input showed
more than 4.1 ps above the sign-off. A tolerance of 25 ps is about twice the
largest difference seen and a quarter of a 0.1 ns error in an arc, which
must fail. The release 1.1 models have no gate arc and were refused at every
corner.

The release 1.3 models were checked by ``make handoff`` (R19) against the
sign-off's port timing of the same layout. The check passed at every
corner: the three combinational arcs are present, and
of 511, 511 and 512 figures compared at the slow, typical and fast corners
the largest difference at an output was 11.0 ps at the slow corner (setup
at ``scan_out[7]``, with the model on the pessimistic side), 4.0 ps at
typical and 2.3 ps at fast, with no input more than 12.1 ps above the
sign-off (hold at ``scan_in[9]``, slow corner). The gate path from
``run_data[24]`` to ``run_ready`` read 0.5734 ns of setup slack in the slow
model against the sign-off's 0.5758 ns, and the path from ``run_valid``
0.8418 ns of hold slack against 0.8406 ns. Release 1.2's models (R13) read
0.6975 ns against 0.6993 ns on that path.

The refusal of the same sessions, with the three gate arcs slowed by 0.1 ns
in a copy of each model, refused the gate path at every corner, as ``make
handoff-liberty-refusal`` requires (R19): the slowed models read 0.4684,
1.0315 and 1.2276 ns of setup slack at the slow, typical and fast corners
against the sign-off's 0.5758, 1.1376 and 1.3334 ns. In the release 1.1
models, which lack the gate arc, 0.1 ns added to the clock-to-output arc of
``desc_valid`` was refused at every corner, by 106 to 112 ps at setup and
93 to 95 ps at hold (R09). ``LIBERTY_SHIFT`` (for example
``run_valid:run_ready=0.1``) adds a delay to any arc of a copy, and
``HANDOFF_LIB_DIR`` names another folder of models.

A fast model that carries another corner's delays, as a model written with
several corners loaded in one session may, is refused too. With the slow
release 1.3 model copied in as the fast one, the check found 421 faults,
all at the fast corner; the hold slack at ``apb_pready`` read 2.377 ns
against the sign-off's 0.400 ns. With the typical model copied in, it found
407. ``make handoff-liberty-corner-refusal`` requires that refusal, and
fails when the copy's fast model is the sound one (run record R19,
section 3).

Some port timing is left out of the comparison. The sign-off reports only
the worst path at each endpoint, so the worst slack of an input is known
only where its path is the worst at some endpoint. At the inputs the check
therefore finds a model that shows too much slack, but not one that shows
too little. Of the gate arcs, only the one that the sign-off reports is
compared as a path, and the other two only through the worst slack at
``run_ready``. The 10 ns bound on ``rst_n`` and ``presetn`` ignores clock
latency, which a setup arc to a clock pin cannot express, so those inputs
are not compared: at the slow corner the release 1.3 model shows 11.018 ns
of slack at ``rst_n`` and 10.588 ns at ``presetn``, against the sign-off's
6.738 and 8.533 ns on their worst known paths (R19, R17), so the chip must
time those bounds from the written constraints, not from the models. The
clock ports' insertion delay, pulse width and period
arcs and the ``shift`` mode, for which no model is written, are not
compared either.

6.2 End-Word Gate and Closure Latency for the Ejector Scheduler
---------------------------------------------------------------

The sender of run words sees the end-word gate (Cavelo-SHP Interfaces,
section 2.3) as ``run_ready`` low while it offers a word with ``last`` or
``empty`` set and the block has not yet labelled the earlier words of that
line and finished the line before. Its ``run_valid`` and ``run_data`` must
not depend within the cycle on ``run_ready``. It may drop ``run_valid``
while a word is held and lose nothing. At 50,000 lines/s the gate holds only
behind a dense line's own labeling and behind a row whose line work runs
past the next end word: after a single-run row whose hull grow takes G
cycles, the next end word is taken at edge 21 + G at the earliest
(specification, section 4.4), 32 to 34 for the grows that the testbench
covers.

The ejector scheduler can rely on the figures below, counted in ``clk``
cycles from the edge that takes the end word to the first edge with
``desc_valid`` high (specification, section 4.1).

===============================================================  ====================
Closure                                                          Latency
===============================================================  ====================
any closure with no other closure pending (no earlier closure    167, exact
still in a lane, no undecided speculative candidate, no other
closure in its line), certain or speculative, empty, flush or
dense line
the j-th start (from 0) of k certain closures of one line, with  167 + 159 x floor(j /
both lanes free                                                  2) + (j mod 2)
any closure of a line whose last run lies inside two or more     7 more than above
nested candidates (search for the innermost)
===============================================================  ====================

Counted from the first cycle in which the end word is offered, the figure
is larger by the cycles that the gate held the word, up to 33 in the
testbench's cases (Cavelo-SHP Verification, section 5.4).

7 Resets
========

Both resets are asserted asynchronously and released through two
flip-flops of their own clock. ``test_mode`` bypasses the release
synchronizers so that scan controls both resets. The minimum lengths are
below, and the behaviour of each reset is specified in the Cavelo-SHP
Interfaces document, section 6.

===========  ===========  ====================  =================================
Reset        Clock        Minimum length        Other clock during the reset
===========  ===========  ====================  =================================
``rst_n``    ``clk``      3 ``clk`` cycles      not needed
``presetn``  ``pclk``     3 ``pclk`` cycles     not needed
===========  ===========  ====================  =================================

The reset pins are timed as asynchronous inputs, bounded by a maximum
delay of 10 ns to the synchronizers in ``func`` and to every register in
``shift``, with no hold check.

From release 1.3 the core reset synchronizer and its test bypass
multiplexer stand at the die centre, 40 um east and 20 um south of it,
fixed there by the layout flow before the scan chains are stitched
(specification, section 6.3); ``presetn`` and the APB side are unchanged
in the north-west corner. The synchronizer's output resets every ``clk``
register and joins the enable of every unit clock gate; from the centre
its farthest load lies about 2.9 mm away (R17). ``rst_n`` still enters on
the west edge, about 2 mm from the synchronizer. In
``func`` it reaches it with at least 6.738 ns of the 10 ns bound to spare at
the aged slow corner, and the synchronizer's release reaches the registers
with 2.560 ns of recovery slack. In ``shift``, where ``test_mode`` bypasses
the synchronizer, ``rst_n`` itself runs from the west pin through the
centre to every ``clk`` register, and keeps 0.981 ns of the 10 ns bound at
the aged slow corner (the sign-off's slack check, R17 and R18). The bound
counts from the pin, so the chip's own path to ``rst_n`` is not part of it.
The own four-state reset check passed on the RTL and on the final netlist
of this layout (R18).

8 Scan
======

The block has full scan in 16 chains, with ``scan_in[n]`` and
``scan_out[n]`` at the ends of chain n. No chain crosses a clock, so no
lockup latch is needed. The chains are listed below, from the own scan
check of the release 1.4 working layout (run record R20), whose traced
lengths equal the placement log's.

==========  ===========  ============  ====================
Chains      Clock        Flip-flops    Load at 25 MHz
==========  ===========  ============  ====================
0 to 13     ``clk``      1,636 each    65.44 us
14          ``clk``      1,628         65.12 us
15          ``pclk``     196           7.84 us
==========  ===========  ============  ====================

Shift runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at
40 ns (25 MHz). Operation holds both at 0. From release 1.4 every clock
gate, and every copy of a gate that the clock tree makes, takes ``scan_en``
alone on its test enable, so every gate is open while shifting and follows
its functional enable in capture, with ``test_mode`` high and ``scan_en``
low (Cavelo-SHP Specification, section 6). ``test_mode`` only bypasses the
four reset synchronizers. In release 1.3 the gates of the SRAM ports and of
the held register banks were also open under ``test_mode``, so their enable
logic could not be observed in capture. The routed-layout check traces
every gate's test enable to ``scan_en``: 2,634 of 2,634 gates on the R20
layout, against 281 of 2,692 on the release 1.3 layout.

The scan ports carry 25% of the period as their input and output budgets
(10 ns in shift), counted as in section 6. ``scan_en`` is held by case
analysis in both modes, so the sign-off does not time its transition. In
capture it must have fallen at every scan flip-flop and every gate before
the capture edge. On the R20 layout at the aged slow corner it reaches the
latest ``clk`` gate 9.22 ns and the latest ``clk`` scan flip-flop 9.46 ns
after the port, and the ``pclk`` ones 2.58 and 5.38 ns after it (the
``scan_en`` arrival measurement, ``make scan-enable-arrival``). With the
shift budget of 10 ns and 40 ns clocks, the ``clk`` pins keep 18.7 ns of
setup. ``scan_en`` should therefore fall at least 10 ns before a capture
edge of either clock. The own scan check of R20 shifted a pattern
through all 16 chains of the final netlist and passed.

9 SRAM Views
============

The kit's SRAM macros (one 512x32, one 256x32 and twelve 1024x8) have a
Liberty view at the typical corner only (1.8 V, 25 C). The block is timed
with that view at every corner, with 10% on-chip variation on the SRAMs
instead of 5%, so every figure of a path that starts or ends at an SRAM,
in the sign-off and in the three timing models, is an estimate. The views
limit the slew at the address and mask pins to 0.04 ns at their typical
corner. From release 1.4 every switching SRAM input (476 of the 496; the 20
mask pins are tied high by tie cells of their own) has a ``buf_12`` of its
own within 15.1 um of the pin (Cavelo-SHP Specification, section 5.1). On
the R20 layout the worst slew at an address or mask pin is 0.0372 ns at
typical and 0.0275 ns at fast, within the views' 0.04 ns, and the worst at
any SRAM input is 0.0657 ns at the aged slow corner (``addr1[7]`` of the
record memory in each case), against 0.712, 0.384 and 0.278 ns in release
1.3 (the own SRAM slew check, in the views' 10-90 measure). At the aged slow
corner no cell at the pin reaches the views' 0.04 ns, so the sign-off holds
the address and mask pins there to the block's own 1.0 ns limit, and the
own check to 0.080 ns. The kit's setup and hold tables do not vary with
the input slew, so the SRAM timing figures do not show the drivers; the
drivers add a stage to every SRAM input path, whose worst setup slack at
aged slow is 3.927 ns (the record memory's inputs, R20).

Every SRAM port's clock pin stands behind a clock gate on the port's
enable (specification, section 9). From release 1.4 the gate also opens in
the cycle after every access and throughout the core reset, so the macro
sees one deselected edge after every access and its registered chip select
is deasserted whenever its clock is stopped (specification, section 5.2);
in release 1.3 it stayed asserted while the port was idle, a state that the
views do not characterize. The macros' read data turn unknown in the
model after that edge, as the kit's model does at every edge. The block's
SRAM LEF views carry an antenna gate area of 0.06 um2 on every input, which
the kit's views leave out. ``shp.gds`` holds the kit's SRAM layouts
unchanged.

10 Rebuilding the Views
=======================

All views are rebuilt from whatever final layout ``build/pnr`` holds. The
make targets and what each one runs are listed below.

========================================  ===================================================================
Target                                    Builds
========================================  ===================================================================
``make handoff``                          every view of section 1 that is older than the final layout, then
                                          the four checks below
``make handoff-sdc-check``                times each written constraint file with ``shp.v`` and its SPEF,
                                          one mode and corner to a session, and fails when a worst setup or
                                          hold slack is more than 10 ps from the sign-off's, or missing
``make handoff-liberty-check``            checks the end-word gate's arcs in each timing model and times
                                          the model alone against the sign-off's port slacks (section 6.1)
``make handoff-liberty-refusal``          runs that check on copies of the models with the gate 0.1 ns
                                          slower, and fails unless every corner is refused
``make handoff-liberty-corner-refusal``   runs that check with the slow model copied in as the fast one, and
                                          fails unless it is refused at the fast corner and no other
========================================  ===================================================================

The views are made in the order below. Each step runs in a session of its
own, and each corner in a session of its own.

===================================  ==================================================================
View                                 Made from
===================================  ==================================================================
``shp.gds``                          the layout's merged GDS, copied
``shp.v``, ``shp_pg.v``              the final database
``shp.lef``                          the router's abstract of the final database, with met5 obstructed
                                     only along the straps; a missing supply pin is restored from the
                                     final DEF, and a missing met1 to met4 obstruction stops the build
``shp_CORNER.spef``                  extraction of the final DEF with the kit's rules for the corner
                                     and the kit's via resistance, as the sign-off extracts
``sdc/shp_MODE_CORNER.sdc``          the mode's constraints read on the final layout with the corner's
                                     SPEF, written back with plain port delays
``shp_CORNER.lib``                   the ``func`` file of the corner, without driving cells, and the
                                     corner's SPEF
``pin_order.txt``                    the pin check on the final DEF
``trunk_segments.txt``               the trunk check on the final DEF; a piece outside the rule stops
                                     the build
===================================  ==================================================================

The constraint and model checks need the sign-off's figures from
``signoff run signoff/shp.toml --only slack -j 4 --out build/signoff/slack``,
which ``make handoff`` runs again whenever the final DEF or the
constraints are newer than its report. ``HANDOFF_SDC_DIR`` names another
folder of constraint files for the check. The check compares worst slacks
only, so it finds a wrong port delay only where it moves the worst path. On
the release 1.1 views, a copy with the ``desc_ready`` maximum input delay
of ``func`` at the slow corner raised by 0.6 ns was refused (R09) with a
setup slack 101 ps below the sign-off's, while a raise of 0.1 ns left the
worst path inside the block and passed; this was not repeated on the
release 1.3 views.

A trunk piece outside the rule stops ``make handoff`` before the trunk
report is kept, and so before the sign-off's slack run and the three checks
of the table above. On the release 1.3 layout it did (R19, section 5.2).

11 Open Items
=============

The sign-off pending list is empty. The items below are open for release
1.3, were left unchecked for these notes, or are weaknesses of the design
that the notes name. None of the items changes a pin or a port budget.

================================  ====================================================  ==========================
Item                              State                                                 Source
================================  ====================================================  ==========================
Own trunk check of 1753f11        failed on six corner pairs at 0.605 to 0.610 um,      R18, R19
                                  which meet the rule; the check of 85312e7 measures
                                  corners as design rules do and passes (section 5.2)
Own scan check of 1753f11         its simulator build timed out after an hour; the      R18
                                  check of 744e1d1 passes on the same netlist
                                  (section 8)
Clock-pin slew at typical         146.55 ps against the bar of 150 ps (section 5.1)     R18 clock check
Balance cells                     1,394 against 239 in release 1.2, from the spread     R17
                                  that the taps' loads leave at the clock tree stage
Closure latency from the offer    167 cycles plus the cycles that the end-word gate     Cavelo-SHP Verification,
                                  held the end word, up to 200 in the testbench's       section 5.4
                                  cases; 167 exact from the accepting edge
Mutant survivors                  the draw of R18 passed with survivors 2, 8, 26 and    R18 mutants, Cavelo-SHP
                                  27 over all modules and 93, 99, 101, 110 and 111 in   Verification, section 5.0.1
                                  control logic; of these, 8, 27, 93 and 101 are
                                  argued without proof and 99 proved only outside the
                                  join write
Testbench run time                96 s for the runs of the bench against a bound of     R18 bench, Cavelo-SHP
                                  40 s                                                  Verification, section 4
Design rule check                 density not checked; the SRAMs are black boxes to     R18
                                  the design rule and layout-versus-schematic decks
Timing models                     not compared with flat timing, since the chip has     R19
                                  no level yet
================================  ====================================================  ==========================
