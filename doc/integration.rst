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

Unless another run is named, the figures below were measured on the layout
built by commit 5438957, the current final layout, with the hand-off views
of commit 58d5ef8 (run R05). The block is not signed off yet, and the
misses that remain are listed in section 11.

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
Power, workload run                270.9 mW (150 mA at 1.8 V)  R05
Static IR drop inside the block    1.28% on VDD (23.0 mV),     R05
                                   1.31% on VSS (23.6 mV)
Limit per rail, chip and block     3% (54 mV)                  specification
Share left to the chip grid        1.69% (30.4 mV)             3% less 1.31%
=================================  ==========================  ====================

The chip grid must therefore deliver the block's current at every supply
pin with no more than 1.69% of drop on each rail, from the chip's supply to
the block's pins. Of the power, 130.6 mW is the SRAMs' share, taken from
their views alone, so the power and the drop are estimates. The whole
sign-off of the layout of commit 2a44a2d (R04), with the same grid, gave
269 mW and 1.30%.

5 Clocks
========

``clk`` enters on the west edge (met3, y 980.90 um) and ``pclk`` on the
north edge (met2, x 140.07 um). Each drives its own tree, and the two
clocks are asynchronous. The constraints assume a ``sky130_fd_sc_hd__buf_4``
driving each clock pin. The insertion delay from the pin to the register
and SRAM clock pins, without on-chip variation, is given below for
``func``.

=========  =======  ==================  =====================  ==========
Clock      Corner   Reference register  Range over clock pins  Skew
=========  =======  ==================  =====================  ==========
``clk``    slow     5.786 ns            5.354 to 6.098 ns      0.744 ns
``clk``    typical  2.994 ns            2.783 to 3.166 ns      0.382 ns
``clk``    fast     1.988 ns            1.854 to 2.113 ns      0.260 ns
``pclk``   slow     1.638 ns            1.577 to 1.925 ns      0.348 ns
``pclk``   typical  0.850 ns            0.815 to 0.968 ns      0.153 ns
``pclk``   fast     0.577 ns            0.549 to 0.645 ns      0.095 ns
=========  =======  ==================  =====================  ==========

The reference register is the one whose arrival lies nearest the mean of all
registers of the clock, and its figure is the midpoint of its early and late
arrival. The range and the skew include the SRAM clock pins. With the 5%
on-chip variation of the constraints the ``clk`` arrivals spread from 5.086
to 6.403 ns at the slow corner. The skew limit of the specification is 0.6
ns, which ``clk`` misses at the slow corner (section 11). The Liberty models
carry the same insertion delays as clock tree path arcs, so the chip's tree
can balance its own registers on the block's ports against them.

The clock nets above the leaf buffers of the block are routed on met3 and
met4 at twice the minimum width and spacing. The chip's nets to ``clk``
and ``pclk`` are trunks of the same kind and should keep the same rule up to
the pins. ``trunk_segments.txt`` lists every trunk segment of the block:
12,167 pieces keep the rule, 4,332 are exempt pin-access stubs and 170 fail
it (160 lie closer than twice the minimum spacing to met3 supply wires and
10 are narrow or on met2).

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
given below, and each file states its own in its first lines.

========  ===============  ===============  ===============  ===============
Corner    ``clk`` early    ``clk`` late     ``pclk`` early   ``pclk`` late
========  ===============  ===============  ===============  ===============
slow      5.496 ns         6.075 ns         1.556 ns         1.719 ns
typical   2.844 ns         3.143 ns         0.808 ns         0.893 ns
fast      1.889 ns         2.088 ns         0.548 ns         0.606 ns
========  ===============  ===============  ===============  ===============

At the slow corner, for example, ``run_data`` has a maximum input delay of
10.075 ns and ``desc_data`` a maximum output delay of -1.075 ns against the
``clk`` edge at the pin. The written constraints, read with ``shp.v`` and the
SPEF of their corner, one corner in each session of the timer, give the
worst slacks below. Each equals the sign-off's slack run on the same layout
to within 1 ps, against a tolerance of 10 ps.

=======  ========  ============  ===========
Mode     Corner    Setup slack   Hold slack
=======  ========  ============  ===========
func     slow      0.249 ns      0.401 ns
func     typical   2.351 ns      0.193 ns
func     fast      3.312 ns      0.090 ns
shift    slow      1.900 ns      0.401 ns
shift    typical   5.876 ns      0.193 ns
shift    fast      7.271 ns      0.090 ns
=======  ========  ============  ===========

The worst setup path at the slow corner starts at ``desc_ready`` and keeps
0.249 ns inside the block, so the chip's side of that path must keep to its
5.0 ns budget. The port delays of a constraint file are right only for the
layout they were written from, and they are written again with every view.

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
report of the current layout.

==========  ===========  ============  ====================
Chains      Clock        Flip-flops    Load at 25 MHz
==========  ===========  ============  ====================
0 to 13     ``clk``      1,618 each    64.72 us
14          ``clk``      1,607         64.28 us
15          ``pclk``     196           7.84 us
==========  ===========  ============  ====================

Shift runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at
40 ns (25 MHz). Operation holds both at 0. The clock gates take
``scan_en`` on their test enable, so every gate is open while shifting. The
scan ports carry 25% of the period as their input and output budgets (10 ns
in shift), counted as in section 6. A shift through all 16 chains passed on
the layout of run R04.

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

==========================  =====================================================================
Target                      Builds
==========================  =====================================================================
``make handoff``            every view of section 1 that is older than the final layout, then
                            the constraint check below
``make handoff-sdc-check``  times each written constraint file with ``shp.v`` and its SPEF, one
                            mode and corner to a session, and fails when a worst setup or hold
                            slack is more than 10 ps from the sign-off's, or missing
==========================  =====================================================================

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
``trunk_segments.txt``               the trunk check on the final DEF; kept while the check fails, and
                                     the build stops if the report is incomplete
===================================  ==================================================================

The constraint check needs the sign-off's figures from
``signoff run signoff/shp.toml --only slack -j 4 --out build/signoff/slack``,
which ``make handoff`` runs again whenever the final DEF or the
constraints are newer than its report. ``HANDOFF_SDC_DIR`` names another
folder of constraint files for the check. A copy with the ``desc_ready``
maximum input delay of ``func`` at the slow corner raised by 0.1 ns was
refused with a setup slack 100 ps below the sign-off's.

11 Open Items
=============

The block is not signed off. The misses below stand in the sign-off pending
list, or were measured for these notes, and none of them changes a pin, a
supply or a port budget of the views.

================================  ====================================================  ==========================
Miss                              Figure                                                Run
================================  ====================================================  ==========================
Clock-pin slew, typical corner    177.15 ps against 150 ps on 62 of 24,455 pins         R04
\                                 171.2 ps                                              sign-off timing of the
                                                                                        current layout (R04 record)
``clk`` skew                      0.985 ns against 0.6 ns (own clock check)             R04
\                                 0.744 ns spread of the clock pins, slow corner        current layout (section 5)
Clock trunks                      170 pieces outside the rule                           current layout (section 5)
Row clear, six-lane goal          5,090 cycles against 1,760, with two lanes built      testbench ``workload``
================================  ====================================================  ==========================
