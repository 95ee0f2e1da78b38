.. ===========================================================================
.. integration.rst : placing the shp block in the chip
.. ===========================================================================

=============================
Cavelo-SHP Integration Notes
=============================

``shp`` is placed in the chip as one hard macro. It is a single flat level
on sky130hd with 14 sky130 SRAM macros inside. The run input enters on the
west edge and the descriptor output leaves on the east edge, APB is on the
north edge and the test ports are on the south edge. One ``VDD`` and one
``VSS`` net are supplied at the met5 strap ends on the west and east edges.
Every view named here is written by ``make handoff`` into ``build/handoff/``
from the final routed database, and none is kept in the repository.

The figures below were measured on the final layout built by commit
f65b8db, on its hand-off views and in timing sessions run on them (run
R09), unless the whole sign-off of the same layout (R08) is named. The
release bars of release 1.1 (R11) passed on the same layout, so the block
is signed off, and the items that remain open are listed in section 11.

1 Views
=======

The views handed to chip integration are listed below.

======================================  ===============================================================
View                                    Content
======================================  ===============================================================
``shp.gds``                             layout with the standard-cell and SRAM layouts merged, pin
                                        shapes on datatypes 16 and 20
``shp.lef``                             abstract: outline, signal pins, met5 supply pins, obstructions
``shp_slow.lib``                        timing model, ``func`` mode, aged slow corner
                                        (``ss_100C_1v60_aged``), library ``shp_slow``
``shp_typical.lib``                     timing model, ``func`` mode, typical corner (``tt_025C_1v80``),
                                        library ``shp_typical``
``shp_fast.lib``                        timing model, ``func`` mode, fast corner (``ff_n40C_1v95``),
                                        library ``shp_fast``
``shp.v``                               final netlist, without tap, fill and decap cells
``shp_pg.v``                            final netlist with supply connections, decap cells included
``shp_slow.spef``, ``shp_fast.spef``    parasitics at maximum and minimum RC (``shp_typical.spef`` at
                                        nominal RC serves the typical model)
``sdc/shp_MODE_CORNER.sdc``             stand-alone constraints, one file for each of ``func`` and
                                        ``shift`` at each corner
``pin_order.txt``                       pin order of the west and east edges
``trunk_segments.txt``                  every clock trunk segment with its layer, width and status
======================================  ===============================================================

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

The outline is given below.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die (macro size)       3,891.14 x 1,969.28 um, origin at (0, 0)
Die area               7.663 mm2
Core                   3,850.66 x 1,925.76 um
Core inset             20.24 um (west, east), 21.76 um (south, north)
Macro class            BLOCK
Cell area              1.385 mm2 (R08)
Utilization            59.0% (R08)
=====================  ==========================================

Inside the block, signals are routed on met1 to met4 and the clock trunks
on met3 and met4. The power grid uses the met1 rails, met4 straps 1.6 um
wide, and met5 straps 3.2 um wide running west to east. Of the 45 met5
straps, 43 run from edge to edge, one every 45 um with the nets
alternating, and two shorter ``VDD`` straps lie over the SRAM rows at
y 32.30 and 1,926.10 um. The abstract obstructs li1 and met1 to met4 over
the whole die, and met5 only along its straps. The chip may therefore route
met5 over the block in the gaps between straps (41.8 um between edge-to-edge
straps), at the usual met5 spacing to them. Sky130 has no layer above met5.

3 Signal Pins
=============

Every signal pin lies on the die edge of its interface, as listed below.
Buses rise by one bit per pitch from south to north on the west and east
edges and from west to east on the north and south edges.

=================  =====  =====  ====  ======================  =======  =============================================
Interface          Edge   Layer  Pins  Span (um)               Pitch    Order
=================  =====  =====  ====  ======================  =======  =============================================
Run input, core    west   met3   36    y 937.38 to 1,032.58    2.72 um  ``run_data[15:0]``, ``clk``, ``rst_n``,
clock and reset                                                         ``run_valid``, ``run_ready``,
                                                                        ``run_data[31:16]``
Descriptor output  east   met3   130   y 809.54 to 1,160.42    2.72 um  ``desc_data[127:0]``, ``desc_valid``,
                                                                        ``desc_ready``
APB, APB clock     north  met2   83    x 140.07 to 290.95      1.84 um  ``pclk``, ``presetn``, ``apb_psel``,
and reset                                                               ``apb_penable``, ``apb_pwrite``,
                                                                        ``apb_pready``, ``apb_pslverr``,
                                                                        ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``
Test               south  met2   34    x 140.07 to 200.79      1.84 um  ``test_mode``, ``scan_en``, ``scan_in``,
                                                                        ``scan_out``
=================  =====  =====  ====  ======================  =======  =============================================

The met3 pins are 0.80 x 0.30 um and the met2 pins 0.14 x 0.49 um, each at
the die edge. ``pin_order.txt`` lists every west and east pin with its
position, and the pin check found both edges in the floorplan's order and
places. The ports and their functions are specified in the Cavelo-SHP
Interfaces document, section 1.

4 Supplies
==========

The block has one supply and one ground, with pins on the met5 strap ends
only, as given below.

=====  ====  ==============================  ===================================================
Net    Pins  Straps (strap centre)           Pin shape
=====  ====  ==============================  ===================================================
VDD    42    21, y = 89.26 + 90k um, k 0-20  met5, 6.0 x 3.2 um, x 0 to 6 and 3,885.14 to 3,891.14
VSS    44    22, y = 44.26 + 90k um, k 0-21  met5, 6.0 x 3.2 um, x 0 to 6 and 3,885.14 to 3,891.14
=====  ====  ==============================  ===================================================

The block's static IR drop was judged with the grid fed from these pins
alone, so the chip grid must reach every one of them on both edges. The
drop of the chip grid up to the pins and the drop inside the block add, and
the specification's limit of 3% per rail holds for their sum. The figures
are below.

=================================  ==========================  ====================
Figure                             Value                       Run
=================================  ==========================  ====================
Power, workload run                269.4 mW (150 mA at 1.8 V)  R08
Static IR drop inside the block    1.31% (23.6 mV), worst      R08
                                   rail
Limit per rail, chip and block     3% (54 mV)                  specification
Share left to the chip grid        1.69% (30.4 mV)             3% less 1.31%
=================================  ==========================  ====================

The chip grid must therefore deliver the block's current at every supply
pin with no more than 1.69% of drop on each rail, from the chip's supply to
the block's pins. The SRAMs' share of the power is taken from their views
alone, so the power and the drop are estimates.

5 Clocks
========

``clk`` enters on the west edge (met3, y 980.90 um) and ``pclk`` on the
north edge (met2, x 140.07 um). Each drives its own tree, and the two
clocks are asynchronous.

Release 1.3, not yet signed off, moves ``clk`` to the south edge (met2), to
the channel between the hull memory H3 and the edge memory E4 (x 1,830.80
um on its first trial layout, run record R15), because one entry segment
from there reaches the die centre where two are needed from the west pin
(specification, section 6.1). The chip's clock route then ends in that
channel, and ``clk`` leaves the west pin order. The pin tables, figures and
views of this document are those of release 1.2 until release 1.3 is signed
off. The constraints assume a ``sky130_fd_sc_hd__buf_4``
driving each clock pin.

5.1 Clock Tree
--------------

The ``clk`` pin drives one ``clkbuf_16`` 8 um inside the core's west edge,
and five ``clkbuf_16`` repeaters carry the clock in six equal segments to
the root ``clkbuf_16`` at the die centre. From the root the tree builder
places the distribution and leaf buffers towards the register clusters, with
a slew aim of 0.2 ns at the registers at the aged corner. The builder
balances the ungated registers, the five clock-gate branches and the 28 SRAM
clock pins against one insertion delay, keeps the cell sizes it chose and
spends no skew on purpose. ``pclk`` has a small tree of its own from the
north pin.

Routing adds delay unevenly across the die, so the tree is balanced again on
the routed wires. The ECO stage reads the extracted arrival at every
register and SRAM clock pin, takes the latest as the target, and puts a
delay cell in front of each branch whose pins all arrive more than 0.3 ns
early. Two rounds, each followed by incremental routing and a new
extraction, put 515 ``clkbuf_2`` cells into the ``clk`` tree of this layout
and left the latest arrival within 7 ps of where it was.

The insertion delay and skew of each tree, with the clocks propagated in
``func`` and the 5% on-chip variation of the constraints, are given below
(R09). The insertion delay runs from the least early arrival to the largest
late arrival over the register and SRAM clock pins, and the skew is the
spread of the late arrivals. The tree slew is the worst over every pin of
the tree, the clock-pin slew the worst at a register or SRAM clock pin.

=========  =======  =================  ========  ==========  ==============
Clock      Corner   Insertion delay    Skew      Tree slew   Clock-pin slew
=========  =======  =================  ========  ==========  ==============
``clk``    slow     6.472 to 7.502 ns  0.348 ns  0.470 ns    214 ps
``clk``    typical  3.303 to 3.866 ns  0.215 ns  0.274 ns    121 ps
``clk``    fast     2.181 to 2.566 ns  0.155 ns  0.197 ns    89 ps
``pclk``   slow     1.398 to 1.732 ns  0.187 ns  0.259 ns    160 ps
``pclk``   typical  0.711 to 0.865 ns  0.079 ns  0.146 ns    93 ps
``pclk``   fast     0.473 to 0.575 ns  0.052 ns  0.105 ns    68 ps
=========  =======  =================  ========  ==========  ==============

The specification's limits are 0.6 ns of skew and 0.5 ns of slew on the
clock nets at every corner, with a sign-off bar of 150 ps at every clock
pin at the typical corner. The whole sign-off (R08) measures 0.332 ns of
``clk`` skew by its own reckoning and 120.9 ps of clock-pin slew at typical.
The Liberty models carry the insertion delays as clock tree path arcs, so
the chip's tree can balance its own registers on the block's ports against
them.

5.2 Trunk Rule
--------------

Every clock net above the leaf buffers is a trunk net. It is routed on met3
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
pins. ``trunk_segments.txt`` lists every trunk piece of the block with its
layer, width and status. The trunk check on the final DEF (R09) found 831
trunk nets and 17,051 pieces, of which 11,566 are wide pieces on met3 and
met4 and 5,485 are pin-access stubs, and no piece outside the rule.

6 Port Timing
=============

The port budgets below count from the mean clock arrival at the block's
registers, in both modes. Every input is assumed driven by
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
given below (R13, the views of release 1.2), and each file states its own
in its first lines.

========  ===============  ===============  ===============  ===============
Corner    ``clk`` early    ``clk`` late     ``pclk`` early   ``pclk`` late
========  ===============  ===============  ===============  ===============
slow      6.436 ns         7.113 ns         1.834 ns         2.027 ns
typical   3.297 ns         3.645 ns         0.958 ns         1.059 ns
fast      2.186 ns         2.416 ns         0.645 ns         0.713 ns
========  ===============  ===============  ===============  ===============

At the slow corner, for example, ``run_data`` has a maximum input delay of
11.113 ns and ``desc_data`` a maximum output delay of -2.113 ns against the
``clk`` edge at the pin. The written constraints, read with ``shp.v`` and the
SPEF of their corner, one corner in each session of the timer, give the
worst slacks below (R13). Each equals the sign-off's slack run on the same
layout to within 1 ps, against a tolerance of 10 ps.

=======  ========  ============  ===========
Mode     Corner    Setup slack   Hold slack
=======  ========  ============  ===========
func     slow      0.186 ns      0.395 ns
func     typical   1.196 ns      0.157 ns
func     fast      1.365 ns      0.091 ns
shift    slow      2.254 ns      0.487 ns
shift    typical   6.052 ns      0.225 ns
shift    fast      7.394 ns      0.112 ns
=======  ========  ============  ===========

The worst setup path at the slow corner lies inside the block, in
``u_dispatch``. At the typical and fast corners the worst setup path is the
end-word gate's arc from ``run_data[24]`` to ``run_ready``, whose slack
there stays above 1.1 ns; at the slow corner it keeps 0.699 ns. The
chip's side of each path must keep to its budget. The port delays of a
constraint file are right only for the layout they were written from, and
they are written again with every view.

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
at ``desc_valid`` at the slow corner reads 2.129 ns against the sign-off's
1.641 ns.

The tolerance comes from the release 1.1 models (R09) checked against the
sign-off of the same layout (R11). The largest difference at an output was
11.5 ps at the slow corner (setup at ``scan_out[13]``, with the model on the
pessimistic side), 5.4 ps at typical and 2.9 ps at fast. No input showed
more than 4.1 ps above the sign-off. A tolerance of 25 ps is about twice the
largest difference seen and a quarter of a 0.1 ns error in an arc, which
must fail.

The release 1.1 models have no gate arc and were refused at every corner.
In that layout the sign-off's worst path to ``run_ready`` starts at a
register, so the gate path had no sign-off figure either. The other 512
port figures of each corner were within the tolerance.

On the release 1.2 views (R13) the check passed at every corner: the three
combinational arcs are present, and of 511 figures compared a corner the
largest difference was 16.8 ps at an output at the slow corner (7.3 ps at
typical, 2.8 ps at fast), with no input more than 8.6 ps above the
sign-off. The gate path from ``run_data[24]`` to ``run_ready`` read
0.6975 ns of setup slack in the slow model against the sign-off's
0.6993 ns, and the path from ``run_valid`` 0.7176 ns of hold slack against
0.7166 ns.

``make handoff`` also runs ``make handoff-liberty-refusal``, which slows
the three gate arcs by 0.1 ns in a copy of each model and passes only when
the check refuses the gate path at every corner. On the release 1.2 views
(R13) it did: the slowed models read 0.5925, 1.0909 and 1.2594 ns of
setup slack at the slow, typical and fast corners against the sign-off's
0.6993, 1.1962 and 1.3647 ns. The release 1.1 models cannot show this,
since they lack the arc. In them, 0.1 ns added to the
clock-to-output arc of ``desc_valid`` was refused at every corner, by 106
to 112 ps at setup and 93 to 95 ps at hold. ``LIBERTY_SHIFT`` (for example
``run_valid:run_ready=0.1``) adds a delay to any arc of a copy, and
``HANDOFF_LIB_DIR`` names another folder of models.

Some port timing is left out of the comparison. The sign-off reports only
the worst path at each endpoint, so the worst slack of an input is known
only where its path is the worst at some endpoint. At the inputs the check
therefore finds a model that shows too much slack, but not one that shows
too little. Of the gate arcs, only the one that the sign-off reports is
compared as a path, and the other two only through the worst slack at
``run_ready``. The 10 ns bound on ``rst_n`` and ``presetn`` ignores clock
latency, which a setup arc to a clock pin cannot express, so those inputs
are not compared (their models show up to 1.9 ns more slack than the
sign-off at the slow corner). The clock ports' insertion delay, pulse width and period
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

8 Scan
======

The block has full scan in 16 chains, with ``scan_in[n]`` and
``scan_out[n]`` at the ends of chain n. No chain crosses a clock, so no
lockup latch is needed. The chains are listed below, from the placement
report of this layout.

==========  ===========  ============  ====================
Chains      Clock        Flip-flops    Load at 25 MHz
==========  ===========  ============  ====================
0 to 13     ``clk``      1,618 each    64.72 us
14          ``clk``      1,607         64.28 us
15          ``pclk``     196           7.84 us
==========  ===========  ============  ====================

Shift runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at
40 ns (25 MHz). Operation holds both at 0. The unit clock gates take
``scan_en`` on their test enable, and the gates of release 1.3 take
``scan_en`` or ``test_mode``, so every gate is open while shifting. The
scan ports carry 25% of the period as their input and output budgets (10 ns
in shift), counted as in section 6. A shift through all 16 chains passed on
this layout in the whole sign-off (R08).

9 SRAM Views
============

The kit's SRAM macros (one 512x32, one 256x32 and twelve 1024x8) have a
Liberty view at the typical corner only (1.8 V, 25 C). The block is timed
with that view at every corner, with 10% on-chip variation on the SRAMs
instead of 5%, so every figure of a path that starts or ends at an SRAM,
in the sign-off and in the three timing models, is an estimate. The kit's
views limit the slew on the address and mask pins to 0.04 ns, which no
standard cell meets, and the block holds those pins to its own 1.0 ns limit
instead. The block's SRAM LEF views carry an antenna gate area of
0.06 um2 on every input, which the kit's views leave out. ``shp.gds``
holds the kit's SRAM layouts unchanged.

10 Rebuilding the Views
=======================

All views are rebuilt from whatever final layout ``build/pnr`` holds. The
make targets and what each one runs are listed below.

================================  ===================================================================
Target                            Builds
================================  ===================================================================
``make handoff``                  every view of section 1 that is older than the final layout, then
                                  the three checks below
``make handoff-sdc-check``        times each written constraint file with ``shp.v`` and its SPEF,
                                  one mode and corner to a session, and fails when a worst setup or
                                  hold slack is more than 10 ps from the sign-off's, or missing
``make handoff-liberty-check``    checks the end-word gate's arcs in each timing model and times
                                  the model alone against the sign-off's port slacks (section 6.1)
``make handoff-liberty-refusal``  runs that check on copies of the models with the gate 0.1 ns
                                  slower, and fails unless every corner is refused
================================  ===================================================================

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
only, so it finds a wrong port delay only where it moves the worst path. A
copy with the ``desc_ready`` maximum input delay of ``func`` at the slow
corner raised by 0.6 ns was refused (R09) with a setup slack 101 ps below
the sign-off's, while a raise of 0.1 ns left the worst path inside the
block and passed.

11 Open Items
=============

The sign-off pending list is empty. The items below were left unchecked
for these notes, or are weaknesses of the design that the notes name, and
none of them changes a pin, a supply or a port budget of the views.

================================  ====================================================  ==========================
Item                              State                                                 Source
================================  ====================================================  ==========================
Closure latency from the offer    167 cycles plus the cycles that the end-word gate     Cavelo-SHP Verification,
                                  held the end word, up to 200 in the testbench's       section 5.4
                                  cases; 167 exact from the accepting edge
Timing models                     not compared with flat timing, since the chip has     R09
                                  no level yet
================================  ====================================================  ==========================
