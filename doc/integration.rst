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

The figures below are those of release 1.6. Its RTL clears the work of a
cancelled measurement lane, and its layout flow releases a port's net
before buffering it and steps up clock cells and gates on the routed wires
(section 5.1). The sign-off (run record R26) built the layout from a clean
clone of commit 72d8096 and judged it at commit 368b70a, and its final
DEF, final netlist and synthesized netlist are byte for byte those of the
working copy in which the views were written (R27). The figures were
measured on that layout by the sign-off and its own checks (R26), and on
its hand-off views and in timing sessions run on them (R27). The outline,
the pins and the power grid are those of release 1.4, and a figure that
was not measured again names its release. Where a release 1.5 figure helps
to compare, it is given beside. The items that remain open are listed in
section 11.

1 Views
=======

The views handed to chip integration are listed below, with the sizes that
R27 wrote.

======================================  ===============================================================  ==================
View                                    Content                                                          Size (bytes, R27)
======================================  ===============================================================  ==================
``shp.gds``                             layout with the standard-cell and SRAM layouts merged, pin       226,849,718
                                        shapes on datatypes 16 and 20
``shp.lef``                             abstract: outline, signal pins, met5 supply pins, obstructions   119,906
``shp_slow.lib``                        timing model, ``func`` mode, aged slow corner                    646,855
                                        (``ss_100C_1v60_aged``), library ``shp_slow``
``shp_typical.lib``                     timing model, ``func`` mode, typical corner (``tt_025C_1v80``),  733,444
                                        library ``shp_typical``
``shp_fast.lib``                        timing model, ``func`` mode, fast corner (``ff_n40C_1v95``),     745,731
                                        library ``shp_fast``
``shp.v``                               final netlist, without tap, fill and decap cells                 22,330,422
``shp_pg.v``                            final netlist with supply connections, decap cells included      54,129,617
``shp_slow.spef``, ``shp_fast.spef``    parasitics at maximum and minimum RC (``shp_typical.spef`` at    187,090,601,
                                        nominal RC serves the typical model)                             183,329,362
                                                                                                         (typical
                                                                                                         184,889,419)
``sdc/shp_MODE_CORNER.sdc``             stand-alone constraints, one file for each of ``func`` and       82,133 to 82,211
                                        ``shift`` at each corner                                         each
``pin_order.txt``                       pin order of the west and east edges                             9,919
``trunk_segments.txt``                  every clock trunk segment with its layer, width and status       3,551,239
======================================  ===============================================================  ==================

R27 ran ``make handoff CORES=3`` in a working copy on the layout that the
sign-off of R26 rebuilt byte for byte. It wrote every view above, ran the
sign-off's slack run, and passed the constraint check, the model check and
both refusals in one run (run record R27).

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

The outline is given below, from the final DEF and the abstract of R27, and
the areas from the sign-off of R26, with release 1.5 beside.

=====================  ==============================================  ==========================
Item                   Value                                           Release 1.5
=====================  ==============================================  ==========================
Die (macro size)       3,922.88 x 1,923.04 um, origin at (0, 0)        the same
Die area               7.544 mm2                                       the same
Core                   3,882.40 x 1,879.52 um                          the same
Core inset             20.24 um (west, east), 21.76 um (south, north)  the same
Macro class            BLOCK                                           BLOCK
Cell area              1.385 mm2 (R26)                                 1.366 mm2 (R24)
Utilization            56.0% at the floorplan, 58.9% at the end (R26)  56.0% and 58.7% (R24)
=====================  ==============================================  ==========================

The floorplan sizes the core from the synthesized cell area at a starting
utilization of 56%. Release 1.4 adds a channel of rows 20.24 um wide
between the core edge and each of the four SRAMs that stood flush with it
(the line and record memories on the west edge, E3 and E7 on the east
edge), for the drivers of their input pins (Cavelo-SHP Specification,
section 5.1). The core is therefore 40.48 um wider and, for nearly the same
area, 19.04 um lower than in release 1.3, and the die area grew from
7,539,931 um2 to 7,543,855 um2 (R20). Releases 1.5 and 1.6 keep that
outline. The utilization figures are the own check's, which passed in R26
and counts 59.9% at the end with the tap cells, as the sign-off does.

Inside the block, signals are routed on met1 to met4 and the clock trunks on
met3 and met4. The power grid uses the met1 rails, met4 straps 1.6 um wide,
and met5 straps 3.2 um wide running west to east. Of the 44 met5 straps, 42
run from edge to edge, one every 45 um with the nets alternating, and two
shorter straps lie over the SRAM rows, a ``VDD`` strap at y 32.30 um and a
``VSS`` strap at y 1,881.90 um (release 1.3: 1,898.90 um). The abstract
obstructs li1 and met1 to met4 over the whole die, and met5 only along its
straps. The chip may therefore route met5 over the block in the gaps between
straps (41.8 um between edge-to-edge straps), at the usual met5 spacing to
them. Sky130 has no layer above met5.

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
Run input and      west   met3   35    y 915.62 to 1,008.10    2.72 um  ``run_data[15:0]``, ``rst_n``, ``run_valid``,
core reset                                                              ``run_data[24]``, ``run_ready``,
                                                                        ``run_data[25]``, ``run_data[23:16]``,
                                                                        ``run_data[31:26]``
Descriptor output  east   met3   130   y 786.42 to 1,137.30    2.72 um  ``desc_data[127:0]``, ``desc_valid``,
                                                                        ``desc_ready``
APB, APB clock     north  met2   83    x 140.07 to 290.95      1.84 um  ``pclk``, ``presetn``, ``apb_psel``,
and reset                                                               ``apb_penable``, ``apb_pwrite``,
                                                                        ``apb_pready``, ``apb_pslverr``,
                                                                        ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``
Test               south  met2   34    x 140.07 to 200.79      1.84 um  ``test_mode``, ``scan_en``, ``scan_in``,
                                                                        ``scan_out``
Core clock         south  met2   1     x 1,851.27                       ``clk``
=================  =====  =====  ====  ======================  =======  =============================================

The met3 pins are 0.80 x 0.30 um and the met2 pins 0.14 x 0.49 um, each at
the die edge. ``clk`` has not been on the west edge since release 1.3. The
west edge holds 35 pins, centred on the die's height. Every pin keeps its
order and pitch of release 1.3. The west and east pins lie 9.52 um lower
with the lower die, and ``clk`` lies 20.24 um further east, in the same
macro channel (section 5). ``pin_order.txt`` lists every west and east pin
with its position, and the pin check (which also requires ``clk`` on the
south edge) found both edges in the floorplan's order and places, in R27 and
in the own checks of R26. The ports and their functions are specified in the
Cavelo-SHP Interfaces document, section 1.

4 Supplies
==========

The block has one supply and one ground, with pins on the met5 strap ends
only, as given below from the abstract of R27.

=====  ====  ==============================  ===================================================
Net    Pins  Straps (strap centre)           Pin shape
=====  ====  ==============================  ===================================================
VDD    42    21, y = 89.26 + 90k um, k 0-20  met5, 6.0 x 3.2 um, x 0 to 6 and 3,916.88 to 3,922.88
VSS    42    21, y = 44.26 + 90k um, k 0-20  met5, 6.0 x 3.2 um, x 0 to 6 and 3,916.88 to 3,922.88
=====  ====  ==============================  ===================================================

The two short straps over the SRAM rows (section 2) end inside the block
and have no pin. The block's static IR drop is judged with the grid fed from
the pins alone, so the chip grid must reach every one of them on both
edges. The drop of the chip grid up to the pins and the drop inside the
block add, and the specification's limit of 3% per rail holds for their
sum. The figures are below.

=================================  ==========================  ====================  ===================
Figure                             Value                       Run                   Release 1.5 (R24)
=================================  ==========================  ====================  ===================
Power, workload run                165.8 mW (92 mA at 1.8 V)   R26                   166.0 mW
Static IR drop inside the block    0.77% (13.9 mV), worst      R26                   0.79% (14.1 mV),
                                   rail (``VDD``; ``VSS``                            ``VDD``
                                   0.77%, 13.8 mV)
Limit per rail, chip and block     3% (54 mV)                  specification
Share left to the chip grid        2.23% (40.1 mV)             3% less 0.77%         2.21%
=================================  ==========================  ====================  ===================

The chip grid must therefore deliver the block's current at every supply
pin with no more than 2.23% of drop on each rail, from the chip's supply to
the block's pins. Release 1.4 drew 192.3 mW with 0.97% of drop (R20). The
worst points of both rails lie near each other in the ``clk`` tree, at a
tap copy at x 1,837 um, y 851 um (``VDD``) and at a middle cell at
x 1,697 um, y 794 um (``VSS``) (R26). The SRAMs' share of the power is
taken from their views alone, so the power and the drop are estimates.

5 Clocks
========

``clk`` enters on the south edge (met2, x 1,851.27 um) and ``pclk`` on the
north edge (met2, x 140.07 um). Each drives its own tree, and the two
clocks are asynchronous.

Release 1.3 moved ``clk`` from the middle of the west edge to the south
edge, at the mouth of the 60 um channel between the hull memory H3 (up to
x 1,821.14 um in release 1.4) and the edge memory E4 (from x 1,881.14 um),
110 um west of the die centre. From there one entry segment of about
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
to the two cells of the first fork at the die centre. From there an H-tree,
with a cell of its own for every branch of a fork, splits the register band
in x three times and then in y, x, y and x, down to 128 regions. From
release 1.5 the last H-tree cell of each branch is the tap of its region,
and every tree cell but the entry is sized to its load, from ``clkbuf_1`` to
``clkbuf_16`` (``clkbuf_8`` at least for the H-tree cells and taps) and from
``sdlclkp_1`` to ``sdlclkp_4`` for the gates. The script removes the cells
that would drive nothing, here two taps without a clock pin in their
region, so 126 taps remain, and 52 copies of tap cells stand beside the
taps that one cell could not drive. Below each tap every register and SRAM
clock pin lies two cells down, through a middle cell and a leaf: 823 middle
cells and 3,487 leaves, with 2,207 copies of clock gates among them (the
flow's counts at the clock tree stage, R26). A register is therefore eight
cells from the pin, or more where a balance cell stands in front of its
branch (nine in releases 1.3 and 1.4). The layout holds 2,618 clock gates:
the 389 gates of the RTL, each placed as one of its own copies, 2,226
copies in the ``clk`` tree, 19 of them from the routed step-up below, and
three copies of the APB register gate in the ``pclk`` tree. ``pclk`` has a
small tree of its own from the north pin, built by the tree builder with
those three copies as leaves and with at most 400 um of wire between two of
its cells.

The sizing sees estimated wires, and the router detours some nets. From
release 1.6 the ECO stage therefore steps up one size every tree cell or
gate of the RTL whose routed net to register or SRAM clock pins passes
0.25 ns of transition at the aged slow corner, and a gate that is already
``sdlclkp_4`` gets a copy, which takes the half of its clock pins beyond
the median of their spread (specification, section 6.1). On this layout 15
cells stepped up, two of them gates of the RTL, and 19 gates were split,
three of them gates of the RTL (the flow's log, R26).

Routing also adds delay unevenly across the die, so the tree is balanced
again on the routed wires. The ECO stage reads the extracted arrival at every
register and SRAM clock pin, takes the latest as the target, and puts a
delay cell in front of each branch whose pins all arrive more than 0.45 ns
early, but not in front of the entry, the H-tree, a tap or a middle cell
alone on its tap's net (specification, section 6.2). Two rounds, each
followed by incremental routing and a new extraction, put 374 and 72 delay
cells, 446 in all, into the ``clk`` tree of this layout, took the spread of
the arrivals from 0.917 to 0.453 ns, and left the latest arrival at
4.596 ns (the flow's figures, R26). Release 1.5 needed 326 such cells
(R24), and release 1.4, with a window of 0.3 ns, 1,466 (R20).

The insertion delay and skew of each tree, with the clocks propagated and
the 5% on-chip variation of the constraints, are given below from the own
clock check of R26 in ``func``. The insertion delay runs from the least
early arrival to the largest late arrival over the register and SRAM clock
pins, and the skew is the spread of the late arrivals. The tree slew is the
worst over every pin of the tree, the clock-pin slew the worst at a
register or SRAM clock pin (the check's slew report).

=========  =======  =================  ========  ==========  ==============
Clock      Corner   Insertion delay    Skew      Tree slew   Clock-pin slew
=========  =======  =================  ========  ==========  ==============
``clk``    slow     3.548 to 4.346 ns  0.424 ns  0.415 ns    244 ps
``clk``    typical  1.794 to 2.212 ns  0.229 ns  0.244 ns    132 ps
``clk``    fast     1.172 to 1.462 ns  0.167 ns  0.182 ns    96 ps
``pclk``   slow     1.806 to 2.155 ns  0.159 ns  0.232 ns    201 ps
``pclk``   typical  0.910 to 1.105 ns  0.099 ns  0.135 ns    111 ps
``pclk``   fast     0.603 to 0.737 ns  0.070 ns  0.099 ns    78 ps
=========  =======  =================  ========  ==========  ==============

The same check gave the release 1.5 layout (R24) the figures below.

=========  =======  =================  ========  ==========  ==============
Clock      Corner   Insertion delay    Skew      Tree slew   Clock-pin slew
=========  =======  =================  ========  ==========  ==============
``clk``    slow     3.465 to 4.286 ns  0.456 ns  0.382 ns    260 ps
``clk``    typical  1.764 to 2.179 ns  0.230 ns  0.231 ns    143 ps
``clk``    fast     1.162 to 1.443 ns  0.159 ns  0.168 ns    100 ps
``pclk``   slow     1.762 to 2.093 ns  0.145 ns  0.239 ns    193 ps
``pclk``   typical  0.902 to 1.083 ns  0.086 ns  0.140 ns    106 ps
``pclk``   fast     0.602 to 0.726 ns  0.062 ns  0.102 ns    75 ps
=========  =======  =================  ========  ==========  ==============

The same check gave the release 1.4 layout (R20) the figures below.

=========  =======  =================  ========  ==========  ==============
Clock      Corner   Insertion delay    Skew      Tree slew   Clock-pin slew
=========  =======  =================  ========  ==========  ==============
``clk``    slow     3.695 to 4.434 ns  0.351 ns  0.399 ns    256 ps
``clk``    typical  1.887 to 2.279 ns  0.193 ns  0.237 ns    141 ps
``clk``    fast     1.252 to 1.520 ns  0.137 ns  0.172 ns    100 ps
``pclk``   slow     1.778 to 2.085 ns  0.119 ns  0.469 ns    195 ps
``pclk``   typical  0.919 to 1.084 ns  0.068 ns  0.281 ns    108 ps
``pclk``   fast     0.608 to 0.720 ns  0.048 ns  0.205 ns    76 ps
=========  =======  =================  ========  ==========  ==============

The ``clk`` insertion delay at the aged slow corner, the latest arrival in
``func``, is 4.346 ns, under the aim of 5.0 ns (4.286 ns in release 1.5,
R24, and 4.434 ns in release 1.4, R20). The specification's limits are
0.6 ns of skew and 0.5 ns of slew on the clock nets at every corner, with a
sign-off bar of 150 ps at every clock pin at the typical corner, and the
aims of section 6.1 of the specification are 0.45 ns on ``clk`` and
0.40 ns on ``pclk`` at aged slow and 145 ps at the clock pins. The ``clk``
tree slew at aged slow rose from 0.382 to 0.415 ns, at the output of a
middle cell (``clkbuf_2``) whose net gained one of the gate copies of the
routed step-up. The sign-off's clock check (R26) passed. By its own
reckoning it measures 0.401 ns of ``clk`` skew and 132.15 ps of clock-pin
slew at typical, at ``u_boundary.slot_right[60]`` (release 1.5: 0.436 ns
and 142.83 ps), and of the 233 ``clk`` port registers the farthest from
their mean arrival lies 0.206 ns from it at the aged slow corner, against
its limit of 0.5 ns (0.081 ns for the 60 on ``pclk``; release 1.5: 0.152
and 0.078 ns). The Liberty models carry the insertion delays as clock tree
path arcs (section 6), so the chip's tree can balance its own registers on
the block's ports against them.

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
The trunk check on the final DEF (R27) found 1,546 trunk nets and 27,796
pieces, of which 17,641 are wide pieces on met3 and met4 and 10,155 are
pin-access stubs, with none off its layer or width, and measured 700,655
pairs of a wide piece and a nearby wire with none under the rule's spacing.
No trunk net drives nothing, since the tree holds no cell without a load.
The release 1.5 layout had 1,439 trunk nets and 24,605 pieces (R25), the
release 1.4 layout 2,699 and 31,519 (R22), and the release 1.3 layout
32,289 pieces and four trunk nets without a load, which the check left out
(R19).

The check measures the spacing of two wires that lie apart in both x and y
between their nearest corners, as the router does when it keeps the rule's
spacing (Cavelo-SHP Own Sign-Off Checks, section 6). On the release 1.3
layout a former check that took the larger of the x and y gaps as that
spacing found six corner pairs at 0.605 to 0.610 um on two trunk nets,
which meet the rule as a design rule measures corners (R18, R19). The
chip's own trunk checks should measure corners the same way, or leave
0.61 um where they do not.

6 Port Timing
=============

The port budgets below count from the mean clock arrival at the block's
registers, in both modes (3.925 ns for ``clk`` at the aged slow corner in
the sign-off's clock check, R26, against 3.832 ns in release 1.5). Every
input is assumed driven by ``sky130_fd_sc_hd__buf_4`` and every output
loaded with 10 fF.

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
given below (R27, the views of release 1.6), and each file states its own
in its first lines, with its reference register. Both modes of a corner use
the same arrivals.

========  ===============  ===============  ===============  ===============
Corner    ``clk`` early    ``clk`` late     ``pclk`` early   ``pclk`` late
========  ===============  ===============  ===============  ===============
slow      3.728 ns         4.121 ns         1.880 ns         2.078 ns
typical   1.901 ns         2.101 ns         0.964 ns         1.066 ns
fast      1.259 ns         1.391 ns         0.645 ns         0.713 ns
========  ===============  ===============  ===============  ===============

The ``clk`` arrivals are 0.02 to 0.10 ns later than those of release 1.5
and the ``pclk`` arrivals 0.02 to 0.05 ns later (4.024 and 2.027 ns late
at the slow corner, R25), so every port delay of the release 1.5 files
changes. At the slow corner, for example, ``run_data`` has a maximum input
delay of 8.121 ns and ``desc_data`` a maximum output delay of 0.879 ns
against the ``clk`` edge at the pin (release 1.5: 8.024 and 0.976 ns). The
written constraints, read with ``shp.v`` and the SPEF of their corner, one
corner in each session of the timer, give the worst slacks below (the
constraint check of ``make handoff``, R27). Each equals the sign-off's
slack run of the same layout to within 0.1 ps, against a tolerance of
10 ps, and the check passed. The release 1.5 figures are those of R25.

=======  ========  ============  ===========  ======================
Mode     Corner    Setup slack   Hold slack   Release 1.5 setup/hold
=======  ========  ============  ===========  ======================
func     slow      0.155 ns      0.408 ns     0.186 / 0.436 ns
func     typical   1.186 ns      0.162 ns     1.067 / 0.155 ns
func     fast      1.359 ns      0.095 ns     1.276 / 0.070 ns
shift    slow      0.718 ns      0.536 ns     0.590 / 0.436 ns
shift    typical   5.406 ns      0.209 ns     5.277 / 0.155 ns
shift    fast      6.994 ns      0.107 ns     6.895 / 0.070 ns
=======  ========  ============  ===========  ======================

The Liberty models give each clock port its insertion delay as clock tree
path arcs. At the smallest input transition of their tables they read as
below (the models of R27).

========  ======================  ======================
Corner    ``clk`` min to max      ``pclk`` min to max
========  ======================  ======================
slow      3.668 to 4.069 ns       1.649 to 1.800 ns
typical   1.867 to 2.084 ns       0.836 to 0.930 ns
fast      1.226 to 1.383 ns       0.556 to 0.624 ns
========  ======================  ======================

The worst setup path at the slow corner lies inside the block, in the
dispatcher, with 0.155 ns. At the typical and fast corners the worst setup
path is the end-word gate's arc from ``run_data[25]`` to ``run_ready``,
with 1.186 and 1.359 ns. At the slow corner the gate's worst arc starts at
``run_valid`` and keeps 0.640 ns (release 1.5: 0.474 ns from
``run_data[25]``), and the arc from ``run_valid`` keeps 0.795 ns of hold
slack there and 0.229 ns at the fast corner (the sign-off's slack check,
R26, against 0.836 and 0.257 ns in release 1.5). The least hold slack at
the fast corner, 0.095 ns, is the removal of a ``pclk`` register of the
clock domain crossing from its reset synchronizer, and the worst hold path
between registers there keeps 0.107 ns. The worst setup slack of ``shift``
at the slow corner is the recovery of the registers from ``rst_n``, whose
release reaches them through the synchronizer's test bypass at the die
centre (section 7). The chip's side of each path must keep to its budget. The port delays of a constraint file are
right only for the layout they were written from, and they are written again
with every view.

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

The written constraints keep their 5% derates, driving cells and 10 fF loads
in these sessions, and lose only the SRAM derates, which name cells that a
model does not contain. The models' delay arcs (clock to output and the
gate) carry no on-chip variation, while their setup and hold arcs include
it. The chip must therefore apply its own 5% derates to the block's cell, as
the written constraints do. Without them, the setup slack at ``desc_valid``
in the release 1.6 slow model reads 2.697 ns against the sign-off's
2.396 ns, and with them 2.391 ns (a session of R27 on the slow model alone
with the derates taken out, and the model check with them). The release 1.4
model read 3.402 ns against 3.130 ns, and 3.124 ns with the derates (R22).

The tolerance comes from the release 1.1 models (R09) checked against the
sign-off of the same layout (R11). The largest difference at an output was
11.5 ps at the slow corner (setup at ``scan_out[13]``, with the model on the
pessimistic side), 5.4 ps at typical and 2.9 ps at fast. No input showed
more than 4.1 ps above the sign-off. A tolerance of 25 ps is about twice the
largest difference seen and a quarter of a 0.1 ns error in an arc, which
must fail. The release 1.1 models have no gate arc and were refused at every
corner.

The release 1.6 models were checked by ``make handoff`` (R27) against the
sign-off's port timing of the same layout. The check passed at every
corner. The three combinational arcs are present, and of 514, 513 and 513
figures compared at the slow, typical and fast corners the largest
difference at an output was 10.2 ps at the slow corner (setup at
``scan_out[14]``, with the model on the pessimistic side), 3.6 ps at
typical and 1.9 ps at fast, with no input more than 4.0 ps above the
sign-off (hold at ``scan_in[3]``, slow corner). At the slow corner the
sign-off's worst gate path starts at ``run_valid``, and it read 0.6384 ns
of setup slack in the slow model against the sign-off's 0.6405 ns, and
0.7954 ns of hold slack against 0.7950 ns. The release 1.5 models (R25)
showed at most 10.9 ps of difference at an output and 3.5 ps above the
sign-off at an input, and the release 1.4 models (R22) read 0.4629 ns
against 0.4645 ns on the gate path from ``run_data[24]``.

The refusal of the same sessions, with the three gate arcs slowed by 0.1 ns
in a copy of each model, refused the gate path at every corner, as ``make
handoff-liberty-refusal`` requires (R27). The slowed models read 0.5334,
1.0796 and 1.2533 ns of setup slack at the slow, typical and fast corners
against the sign-off's 0.6405, 1.1858 and 1.3589 ns. In the release 1.1 models, which lack the gate arc, 0.1 ns added
to the clock-to-output arc of ``desc_valid`` was refused at every corner, by
106 to 112 ps at setup and 93 to 95 ps at hold (R09). ``LIBERTY_SHIFT`` (for
example ``run_valid:run_ready=0.1``) adds a delay to any arc of a copy, and
``HANDOFF_LIB_DIR`` names another folder of models.

A fast model that carries another corner's delays, as a model written with
several corners loaded in one session may, is refused too. With the slow
release 1.6 model copied in as the fast one, the check found 430 faults, all
at the fast corner, and the hold slack at ``apb_pready`` read 2.661 ns
against the sign-off's 0.446 ns (R27). ``make
handoff-liberty-corner-refusal`` requires that refusal, and fails when the
copy's fast model is the sound one (run record R19, section 3). The typical
model in that place was tried only on the release 1.3 views, where it gave
407 faults (R19).

Some port timing is left out of the comparison. The sign-off reports only
the worst path at each endpoint, so the worst slack of an input is known
only where its path is the worst at some endpoint. At the inputs the check
therefore finds a model that shows too much slack, but not one that shows
too little. Of the gate arcs, only the one that the sign-off reports is
compared as a path, and the other two only through the worst slack at
``run_ready``. The 10 ns bound on ``rst_n`` and ``presetn`` ignores clock
latency, which a setup arc to a clock pin cannot express, so those inputs
are not compared: at the slow corner the release 1.6 model shows 10.923 ns
of slack at ``rst_n`` and 10.118 ns at ``presetn``, against the sign-off's
7.107 and 7.676 ns on their worst known paths (R27, R26), so the chip must
time those bounds from the written constraints, not from the models. The
clock ports' insertion delay, pulse width and period arcs and the ``shift``
mode, for which no model is written, are not compared either.

6.2 End-Word Gate and Closure Latency for the Ejector Scheduler
---------------------------------------------------------------

The sender of run words sees the end-word gate (Cavelo-SHP Interfaces,
section 2.3) as ``run_ready`` low while it offers a word with ``last`` or
``empty`` set and the block has not yet labelled the earlier words of that
line and finished the line before. Its ``run_valid`` and ``run_data`` must
not depend within the cycle on ``run_ready``. It may drop ``run_valid``
while a word is held and lose nothing. The gate holds an end word behind
the labeling of its own line, whose joins go at the pace of the hull
engines, and behind the line work of the line before (specification,
section 4.4). After a single-run row whose hull grow takes G cycles, the
next end word is taken at edge 21 + G at the earliest, 32 to 34 for the
grows that the testbench covers.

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

Counted from the first cycle in which the end word is offered, as the
requirements count, the figure is larger by the cycles that the gate held
the word, and the bound of 180 cycles is missed. For a closure with no
other closure pending it is at most 10,000 cycles, by the bound that the
specification, section 4.4, derives from the unit schedules. The shapes
below were measured, each for a closure with no other closure pending.

===============================================================  ==========
End word                                                         From the
                                                                 offer
===============================================================  ==========
empty line offered at once after a single-run row whose hull     200
grow pops two vertices (G = 13), the worst of the ``latency``
run
after a run that joins 62 objects of two rows, most of them      667
outside the survivor's frame
just after the run that joins a comb of 63 teeth with full       3,395
chains, lines 2,000 cycles apart
offered at once after a line whose last run joins that comb      3,838
(``latency_held`` run)
offered at once after a line whose last run joins a comb with    4,038
flatter tops and longer left steps (``latency_held_flat`` run)
offered at once after a line that grows all 64 slots, behind     5,907
a run of its own line that joins 62 teeth and four runs that
wait for free slots (``latency_held_own`` run), the worst shape
found
===============================================================  ==========

In general an end word waits for the work of the line before, counted from
the edge that took that line's end word, less the cycles from that edge to
its own first offer, and for the earlier words of its own line, with their
joins. A line may follow at once because the line rate is an average over
64 lines (Cavelo-SHP Interfaces, section 2). The hold does not add up over
lines, since each end word waits only for the line before, whose work
starts at its own acceptance.

In the combs, the teeth are 3 columns wide at a pitch of 4, so nearly all
of them lie in the frame of the tooth that opens first, near the middle.
In ``latency_held_flat`` all of them do, and each of the 62 merges sends a
join. In ``latency_held`` the two rightmost teeth reach past that frame,
so its last two merges are oversize and send no join (60 joins). Each
tooth has up to six vertices on its left chain, and the tops lie on a
smooth profile, so the joined object keeps full chains and each join
takes about 60 cycles.

In the worst shape found, a survivor opens first at the middle of its
frame and reaches the frame's left edge with a leg that holds an 8-vertex
left chain. 62 one-column teeth each bring 8 left vertices inside its
hull, so every join removes all of them and takes 75 cycles. With the
survivor, the teeth and an oversize object B, all 64 slots are open. The
line before the closing line costs its closure scan and a walk over B's
192 fingers, about 300 cycles, and 64 grows, about 770. The closing line
follows at once. Its first run joins the teeth, and the next runs open new
objects. An absorbed slot is freed only once the hull engines have been
seen idle, so those runs, and the end word behind them, wait for all 62
joins.

The bound of 10,000 cycles lets every piece of the hold take its longest
at once: 63 joins of 84 cycles, 64 grows of 26, a wait for a free slot
behind a lane for each of seven words, and all 256 runs of two lines
walked. A join that long needs 8 vertices on each side on 16 rows, which
collapse to two or three, and the shapes found reach 75. None was found
above 5,907 cycles (run record R28). The 667 and 3,395 cycles were
measured with stimuli that the testbench does not keep.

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
register and joins the enable of every unit clock gate. From the centre
its farthest flip-flop lies about 2.7 mm away, measured along x and y
(final DEF, R26). ``rst_n`` still enters on the west edge, about 2 mm from
the synchronizer. In ``func`` it reaches the synchronizer and its bypass
multiplexer with at least 7.107 ns of the 10 ns bound to spare at the aged
slow corner, and the synchronizer's release reaches the registers with
1.890 ns of recovery slack. In ``shift``, where ``test_mode`` bypasses the
synchronizer, ``rst_n`` itself runs from the west pin through the centre
to every ``clk`` register, and keeps 0.718 ns of the 10 ns bound at the
aged slow corner (the sign-off's slack check, R26). Release 1.4 kept
7.468, 1.522 and 0.701 ns there (R20). The bound counts from the pin, so
the chip's own path to ``rst_n`` is not part of it. The own four-state
reset check passed on the RTL and on the final netlist of this layout at
commit da34eaf, whose SRAM wrappers write their simulation check of a port
1 read in the cycle of a port 0 write as an implication (R26).

8 Scan
======

The block has full scan in 16 chains, with ``scan_in[n]`` and
``scan_out[n]`` at the ends of chain n. No chain crosses a clock, so no
lockup latch is needed. The chains are listed below, from the placement
log of the release 1.6 layout (R26), and are those of releases 1.4 and 1.5.
The own scan check of R26 traced all 24,728 scan flip-flops in the 16
chains of the final netlist, with the lengths of the placement log, and
shifted a pattern through every chain with no mismatch.

==========  ===========  ============  ====================
Chains      Clock        Flip-flops    Load at 25 MHz
==========  ===========  ============  ====================
0 to 13     ``clk``      1,636 each    65.44 us
14          ``clk``      1,628         65.12 us
15          ``pclk``     196           7.84 us
==========  ===========  ============  ====================

Shift runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at
40 ns (25 MHz). Operation holds both at 0. From release 1.4 every clock
gate, and every copy of a gate that the layout makes, takes ``scan_en``
alone on its test enable, so every gate is open while shifting and follows
its functional enable in capture, with ``test_mode`` high and ``scan_en``
low (Cavelo-SHP Specification, section 6). ``test_mode`` only bypasses the
four reset synchronizers. In release 1.3 the gates of the SRAM ports and of
the held register banks were also open under ``test_mode``, so their enable
logic could not be observed in capture. The routed-layout check traces
every gate's test enable to ``scan_en``: 2,618 of 2,618 gates on the
release 1.6 layout (R27), against 281 of 2,692 on the release 1.3 layout.

The scan ports carry 25% of the period as their input and output budgets
(10 ns in shift), counted as in section 6. ``scan_en`` is held by case
analysis in both modes, so the sign-off does not time its transition. In
capture it must have fallen at every scan flip-flop and every gate before
the capture edge. On the release 1.6 layout at the aged slow corner its
fall reaches the latest ``clk`` gate 9.84 ns and the latest ``clk`` scan
flip-flop 9.78 ns after the port, and the ``pclk`` ones 3.87 and 5.26 ns
after it (the ``scan_en`` arrival measurement, ``make
scan-enable-arrival``, and a session on the same layout that takes the
latest fall at every pin, R27). With the shift budget of 10 ns and 40 ns
clocks, the ``clk`` pins keep 17.83 ns of setup. ``scan_en`` should
therefore fall at least 11 ns before a capture edge of either clock. The
same measurement gave 14.61, 16.24, 10.05 and 13.04 ns on the release 1.5
layout (R24) and 9.22, 9.46, 2.58 and 5.38 ns on the release 1.4 layout
(R20). The flow leaves ``scan_en`` untimed, and the repair of its fan-out
on the release 1.6 layout built a chain of 17 inverters and buffers to the
latest flip-flop, against 32 in release 1.5 and 15 in release 1.4.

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
the release 1.6 layout the worst slew at an address or mask pin is
0.0375 ns at typical and 0.0277 ns at fast, within the views' 0.04 ns, and
0.0664 ns at the aged slow corner, each at ``addr1[7]`` of the record
memory (R26), against 0.0368, 0.0273 and 0.0650 ns in release 1.5 (R24)
and 0.384, 0.278 and 0.712 ns in release 1.3 (the own SRAM slew check, in
the views' 10-90 measure). At the aged slow
corner no cell at the pin reaches the views' 0.04 ns, so the sign-off holds
the address and mask pins there to the block's own 1.0 ns limit, and the
own check to 0.080 ns. The kit's setup and hold tables do not vary with
the input slew, so the SRAM timing figures do not show the drivers; the
drivers add a stage to every SRAM input path, whose worst setup slack at
aged slow is 4.113 ns (the record memory's inputs, R26).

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
worst path inside the block and passed. On the release 1.6 views the same
copy with a raise of 0.6 ns passed (R27), since the ``desc_ready`` paths
keep 1.519 ns of setup slack there and the worst path inside the block
0.155 ns, so only a raise of more than about 1.37 ns would be refused.

A trunk piece outside the rule stops ``make handoff`` before the trunk
report is kept, and so before the sign-off's slack run and the four checks
of the table above. On the release 1.3 layout the trunk check of commit
1753f11 did (R19, section 5.2). On the release 1.6 layout no piece lies
outside the rule (R27).

11 Open Items
=============

The sign-off pending list holds the closure latency goal and its test
(section 6.2). The items below are open for release
1.6, were left unchecked for these notes, or are weaknesses of the design
that the notes name. None of the items changes a pin or a port budget.

================================  ====================================================  ==========================
Item                              State                                                 Source
================================  ====================================================  ==========================
Clock tree power                  45.6 mW on the workload run against the aim of 45 mW  R26 power groups, R23
                                  (section 5.1)
Clock-pin slew at typical         132.15 ps against the bar of 150 ps and the aim of    R26 sign-off clocks
                                  145 ps, after the routed step-up (section 5.1)
Clock skew at aged slow           0.424 ns against 0.6 ns, from the balance window of   R26 own clock check
                                  0.45 ns (section 5.1)
SRAM address pins at typical      0.0375 ns against the views' 0.040 ns, held by the    R26 own SRAM slew check
                                  drivers' distance from the pins alone (section 9)
``scan_en`` transition            timed by no sign-off mode; the arrival measurement    R27 working copy
                                  of section 8 stands in, 9.78 ns to the latest
                                  flip-flop against 16.24 ns in release 1.5
Closure latency from the offer    at most 10,000 cycles against 180 (missed), 5,907     ``latency`` and
                                  for the worst shape found, 200 in the ``latency``     ``latency_held_own``
                                  run, and 167 exact from the accepting edge (section   runs
                                  6.2)
Mutant survivors                  the release 1.4 draw passes again, 27 of 30 over all  R26 mutants, Cavelo-SHP
                                  modules and 17 of 20 in control logic; of its         Verification, section 5
                                  survivors, 27, 93 and 102 are argued without proof
                                  and 100 proved only outside the join write. A second
                                  draw (seed 15) caught 24 of 30 over all modules on
                                  the release 1.5 RTL, under the bar of 26
Testbench run time                75 s for the runs of the bench against a bound of     R26 bench, Cavelo-SHP
                                  40 s                                                  Verification, section 4
Design rule check                 density not checked; the SRAMs are black boxes to     R26
                                  the design rule and layout-versus-schematic decks
Timing models                     not compared with flat timing, since the chip has     R27
                                  no level yet
================================  ====================================================  ==========================
