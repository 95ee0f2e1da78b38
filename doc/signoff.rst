.. ===========================================================================
.. signoff.rst : the project's own sign-off checks
.. ===========================================================================

==============================
Cavelo-SHP Own Sign-Off Checks
==============================

The block is signed off by the installed sign-off command with the
configuration in ``signoff/``. It judges the testbench, equivalence,
timing, the layout and the decks. Eight short scripts of the project
measure what it does not: scan shift, unknown control outputs after reset,
the SRAM ports on the final netlist, the clock tree, the clock trunks,
utilization, the edge pin order and the slew at the SRAM inputs. Each
exits non-zero on a fault and also when it cannot run, so a missing file,
an unread line, a crash or a time-out fails.

``shp`` is one flat level with no hardened partition. Timing across a
hierarchy therefore does not apply, and the sign-off command's flat timing
of the whole layout is the only timing run.

1 Checks
========

The checks and their limits are listed below. The limits are the
specification's, and the clock and trunk limits are restated here because
the checks need them.

=====================  ===================================  ==========================================
Target                 Check                                Fails when
=====================  ===================================  ==========================================
``check-scan``         shift through all 16 chains of the   a chain cannot be traced from ``scan_out``
                       final netlist                        back to ``scan_in``, a scan flip-flop is
                                                            in no chain, or any output bit differs
                                                            from the input bit one chain length before
``check-xcheck``       four-state reset run, on the RTL     ``run_ready``, ``desc_valid``,
                       and on the final netlist             ``apb_pready`` or ``apb_pslverr`` is
                                                            unknown at any edge of its clock from the
                                                            first edge inside a reset on
``check-sram-ports``   the testbench's ``workload``,        a read port's data taken at an edge that
                       ``random`` and ``merge`` runs on     does not follow a selected read of that
                       the final netlist, four-state,       port, a macro whose clock stopped with its
                       with a monitor of the 28 SRAM        registered chip select asserted or
                       ports                                unknown, a macro that registered another
                                                            chip select or write enable than its pins
                                                            carried, or a run that does not pass
``check-clocks``       clock tree at the slow (aged),       slew above 0.5 ns at any pin of the tree,
                       typical and fast corners, in         global skew above 0.6 ns on either
                       ``func`` and ``shift``               clock, or a tree cell that drives nothing
``check-trunk``        routing of every clock net above     any wire of such a net off met3 and met4,
                       the leaf nets                        or narrower than twice the minimum width,
                                                            other than a pin-access stub, or closer
                                                            to another wire than its rule's spacing
``check-utilization``  cell and macro area over the         the floorplan figure lies outside 52% to
                       core, at the floorplan and at the    60% (56% and the floorplan's tolerance of
                       end                                  4 points)
``check-pins``         west and east pin order of the       a pin is on another edge, out of the
                       final layout                         floorplan's order or place, a bus does
                                                            not rise by one bit from south to north
                                                            (``run_data[24]`` and ``[25]`` aside), or
                                                            the end-word gate's four pins are not
                                                            neighbours
``check-sram-slew``    slew at every SRAM input pin of      an address or mask pin over 0.040 ns at
                       the final layout (address, mask,     typical or fast, any SRAM input over
                       data, chip select, write enable),    0.080 ns at the aged slow corner, in the
                       three corners, both modes            views' 10-90 measure; a macro without a
                                                            pin of each kind, or a switching pin
                                                            without a figure
=====================  ===================================  ==========================================

The clock check takes every register and macro clock pin as a sink, and
writes the late arrivals by branch (each clock gate's registers, the macro
pins and the ungated registers) beside its summary. An antenna diode on a
clock net counts for slew but not as a sink.

2 Running
=========

``make signoff`` builds every stage that is out of date, as far as the
final GDS, and then runs the sign-off command and every check above, one
after another. A failing step stops none of the others, and the target
fails at the end if any failed. The command's verdict SIGNOFF OPEN passes,
because each miss that it lists stands in ``signoff/pending``, and SIGNOFF
FAIL fails. Each check also runs alone by its target. The inputs can be
named on the command line, as below.

====================  ===================================  ==========================================
Variable              Default                              Use
====================  ===================================  ==========================================
``CHECK_DEF``         ``build/pnr/6_final.def``            layout of the clock, trunk, utilization
                                                           and pin checks
``CHECK_NETLIST``     ``build/pnr/6_final.v``              netlist of the scan and reset runs
``CHECK_FLOORPLAN``   ``build/pnr/1_floorplan.def``        floorplan of the first utilization figure
``XCHECK_RTL_FILES``  ``rtl/*.sv``                         RTL of the reset run
``CHECK_THREADS``     4                                    threads of each tool
====================  ===================================  ==========================================

Reports go to ``build/checks/``. The pin order deliverable is written to
``build/pnr/pin_order_edges.txt``.

3 Scan Shift
============

The script walks back from each ``scan_out`` port through buffers and
inverters to the scan flip-flop whose output drives it, and from that
flip-flop's scan input to the one before, until it reaches ``scan_in`` of
the same chain. This gives the length and the inversion of every chain from
the netlist alone. Where the placement log reports the stitched lengths, the
traced lengths must equal them.

The netlist is then simulated with the kit's functional cell models and
SRAM models, from a random start state, with ``test_mode`` and ``scan_en``
high and both clocks at 40 ns. The testbench (``tests/scan/scan_shift_tb.sv``)
first shifts zeros for one longest chain, then a pseudo-random pattern that
starts with a one and is longer than every chain, and shifts until all of it
has left every chain. Every output bit from the first chain length on is
compared with the input bit one chain length earlier, and the first one must
leave after exactly the chain's length.

The simulator build and the run each have a time-out of an hour, and a
time-out fails the check and stops every compiler that the build started.
The build splits large functions and compiles the C++ without optimization:
on the release 1.3 netlist, whose gate copies gave one C++ file of 7.6 MB,
the build at the default ``-Os`` was still compiling that file after an
hour, and with these options the build and the shift took about 7 minutes.

4 Reset Check
=============

The testbench ``tests/xcheck/reset_xcheck_tb.sv`` runs in the four-state
simulator, so every register and input starts unknown. Both resets are
asserted together for 3 cycles of ``pclk`` and released, and then each
reset is asserted alone for its minimum length of 3 cycles. The inputs are
driven to known levels before the first release, and APB reads and a write
follow each release. Every edge of ``clk`` checks ``run_ready`` and
``desc_valid``, and every edge of ``pclk`` checks ``apb_pready`` and
``apb_pslverr``, from the first edge inside the first reset to the end. The
run also fails if ``run_ready`` does not rise within 2,000 cycles of a
release, or if an unmapped address does not answer with ``apb_pslverr``.
Unknown bits on ``desc_data`` and ``apb_prdata`` are reported and not
judged, because those outputs are qualified by their handshakes.

5 Clock Report
==============

``scripts/clock_report.tcl`` runs in OpenROAD once for each corner and
mode. It reads the layout, the corner's Liberty and the mode's constraints
with the clocks propagated. Parasitics are extracted with the kit's RC rules
for the corner (maximum for the aged slow corner, nominal for typical,
minimum for fast), and both modes of a corner share one extraction. A
layout without routing is timed with wire estimates from placement instead,
and the report says so.

The tree is found by walking from the ``clk`` and ``pclk`` ports through
buffers, inverters, clock gates and muxes. Every pin on the way, and every
register and macro clock pin at its end (the sinks), is reported with its
slew in ``slew.txt``. The insertion delay is the rising clock arrival at the
sinks, from the least early arrival to the largest late one, and each sink's
arrivals are listed in ``sinks.txt``. The skew is the global skew of each
clock, the largest late arrival at a sink less the smallest. The timer's
own skew report is not used, because it includes the clock gating checks,
whose clock pins sit high in the tree.

6 Trunk Check
=============

``scripts/trunk_check.py`` reads the routed DEF and the technology LEF. It
walks the clock networks from the clock ports as the clock report does, and
takes as trunk every net that reaches no register or macro clock pin. Its
report, ``build/checks/trunk_report.txt``, opens with the counts of trunk
nets, pieces checked and faults by class, lists each fault with its net and
place, and then every straight piece of wire of a trunk net with its layer,
width and length. The width of a piece is the one the DEF gives, else the
non-default rule's width for its layer, else the layer's default. The check
exits non-zero on any fault.

The rule is met by a piece on met3 or met4 at least twice the layer's
minimum width (0.6 um). The cells' pins are on li1, so a piece of 5 um or
less that ends within 5 um of a cell or port of its own net is a pin-access
stub and is exempt, as are vias. Where the net's non-default rule sets a
spacing on met3 or met4, that spacing must be at least twice the minimum
(0.6 um), and every wide piece is measured against every other wire on its
layer, supply straps included, and must keep it. The spacing is measured as
a design rule measures it: the gap along x or y where the two wires face
each other, and the distance between their nearest corners where they lie
apart in both x and y. Until the release 1.3 layout the check took the
larger of the x and y gaps for corners too, which is stricter. On that
layout it then found six corner pairs at 0.605 to 0.610 um (two trunk nets
of the local trees, beside signal wires on met3 and met4), which meet the
rule; the router, which keeps the rule's spacing, measures corners the same
way. Each wide piece is compared with every wire in the bins that it
reaches grown by the spacing, so that a wire across a bin edge is measured
too (887,395 pairs on the release 1.3 layout, 807,043 before). A trunk net
without wire fails. A clock net that drives nothing is left out and
reported.

6.1 Gate Test Enables
---------------------

The routed-layout check (``make check-route``, part of ``make test``) also
runs ``scripts/gate_enables.py`` on the netlist written beside the checked
DEF. It finds every clock gate (``sdlclkp`` and ``dlclkp``) and traces its
``SCE`` pin back through buffers and inverters (``bufinv`` counts as an
inverter, as the kit's view makes it) to the first other cell, port or
constant, and counts the gates by that source. It fails unless every gate's
test enable comes from the ``scan_en`` port through an even number of
inverters, and when it finds no gate. Gates of one enable group whose test
enables come from different sources are listed.

7 Utilization and Pin Order
===========================

Utilization is the standard-cell area after scan insertion plus the macro
area, over the core area given by the rows. At the floorplan every
flip-flop counts at the area of its scan equivalent, which the scan stage
swaps in later. Tap, fill and decap cells are left out and reported
separately. The end figure is reported and judged only for being a legal
figure, because no limit is set for it.

The pin order deliverable lists the west and east pins from south to north
with direction, layer, position and pitch, and states the result of the
check. The intended order is the one that the floorplan writes
(``build/pnr/pin_order.txt``).

7.1 SRAM Port Check
-------------------

``scripts/sram_port_monitor.py`` reads the final netlist and writes a
monitor that runs as a second top beside the unchanged testbench. For each
of the 14 macros it names the clock, chip select and write enable nets of
both ports, the model's registered chip select, and, for each read port,
the registers from which the reading units take their marks of a used
capture (Cavelo-SHP Units, section 9); it fails when a name is not found.
At the falling edge after every rising edge of ``clk``, once the core reset
is released, it checks that a take follows a selected read of that port at
its own clock pin in the cycle before, that a port whose clock pin had no
edge in that cycle holds its registered chip select deasserted, and that
the model registered the chip select and write enable that the monitor read
on the pins. The testbench runs ``workload``, ``random`` and ``merge`` on
the netlist in the four-state simulator, with the kit's cell and SRAM
models, so a read taken in the wrong cycle after a deselected edge also
shows as x in the descriptors. A run passes only with ``BENCH PASS`` and
``PORTS PASS``.

7.2 SRAM Slew Check
-------------------

``scripts/sram_slew.tcl`` runs in OpenROAD once for each corner and mode,
as the clock report does, with parasitics extracted by the kit's rules for
the corner. It finds every SRAM input by query (block masters, input pins
other than the clocks), classes each as address, mask, data, chip select
or write enable of its port, and writes its slew, aim, status, driver cell
and the driver's distance to ``slew.txt``. Pins driven by a tie cell are
listed and not judged. The timer gives an SRAM pin's slew in the view's
10-90 measure, 4/3 of the cells' 20-80 figure (Cavelo-SHP Specification,
section 5.1). ``slack.txt`` gives, for every macro, the worst setup and hold
slack of its input pins and of its read path to the capture registers.

8 Seen to Fail
==============

Each check was run once on a bad input and failed, as listed below.

=================  ==============================================  ==============================================
Check              Bad input                                       Result
=================  ==============================================  ==============================================
scan shift         placed netlist copy with one scan input tied    chain 5 stops at a net with no driver
                   to 0
scan shift         final netlist, testbench told 1,614 for a       chain 3 fails with 773 mismatches in 3,301
                   1,613-bit chain                                 bits, its first pattern bit leaving after
                                                                   1,613 cycles
scan shift         final netlist of release 1.3 with a time-out    fails with the build's time-out, and no
                   of 60 s                                         compiler of the build is left running
reset check        RTL copy in which reset sets ``run_ready`` to   18 errors, ``run_ready`` unknown inside both
                   an unknown value                                resets
reset check        final netlist copy with the ``run_ready``       ``run_ready`` unknown at every edge and
                   output buffer fed from an unknown value         never high, 4,654 errors
clock report       placed layout, before the clock tree            slew and skew over the limits on both
                                                                   clocks
trunk check        final DEF copy whose trunk rule is made twice   29 faults against 28 without the change,
                   the minimum width on met3 and met4, with one    the extra one the changed wire, 0.300 um
                   242 um met3 wire marked as tapered              wide and 242.50 um long
utilization        floorplan copy with the top fifth of the rows   70.0%, outside 52% to 60%
                   removed
trunk check        final DEF copy of release 1.3 with one met3     one spacing fault, the corner 0.519 um from
                   wire end of ``u_boundary._08576_`` moved 0.1    a trunk piece of
                   um nearer a trunk wire's corner                 ``clk_tree_10q0q31_tap_out_mid470_out``
pin order          placed DEF copy with ``run_data[3]`` and        six faults of order, place and bus order
                   ``run_data[4]`` swapped
pin order          final DEF of release 1.1, whose gate pins       the gate's pins at places 18, 19, 28 and 29
                   stand apart                                     are not neighbours
floorplan check    placed DEF of release 1.1                       the gate's pins span 29.92 um, over three
                                                                   pitches (8.16 um)
floorplan check    placed DEF copy of release 1.6 whose 16         ``no scan input reaches a flip-flop: the 16
                   ``scan_in`` nets are cut from their input       chains are not stitched``, exit 1
                   buffers
routed-layout      final DEF of e176531, the gate arc's budget     setup fault on the arc, -0.078 ns
check              set to 0.9 ns (``GATE_ARC_SETUP_BUDGET``)
routed-layout      the same, the hold need set to 0.3 ns           hold fault on the arc, -0.051 ns
check              (``GATE_ARC_HOLD_NEED``)
clock report       final DEF of release 1.3                        fails at every corner and mode on four taps
                                                                   that drive nothing, such as
                                                                   ``clk_tree_00q0q01_tap``
gate test          final netlist of release 1.3                    2,411 of 2,692 gates take
enables                                                            ``scan_en || test_mode``
gate test          a copy with one gate's test enable moved to     that gate fails; an odd inversion, a
enables            ``test_mode``                                   netlist without gates and a missing file
                                                                   fail too
SRAM slew          final DEF of release 1.3                        476, 274 and 274 pins over the aim at aged
                                                                   slow, typical and fast (worst 0.712 ns)
SRAM slew          an unrouted DEF                                 every run stops with no routed net
SRAM port check    final netlist of release 1.3                    every port of the three runs: the clock
                                                                   stops with the chip select registered
                                                                   asserted
SRAM port check    final netlist of the release 1.4 RTL, monitor   the take check fails on every read port
                   told to read the take marks a cycle late
SRAM port check    the same, the monitor reading a wrong chip      the pin-against-model check fails
                   select net
=================  ==============================================  ==============================================

The routed-layout check (``make check-route``, part of ``make test``)
judges the end-word gate's arc from ``run_valid``, ``run_data[24]`` and
``run_data[25]`` to ``run_ready`` by the arc's own delay: at most 1.7 ns at
the aged slow corner and at least 0.05 ns at the fast one (Cavelo-SHP
Interfaces, section 2.3). The router's timer derates the one reference
latency of the arc's port budgets late at one end and early at the other,
about 0.75 ns at the slow corner, without taking it back as common path,
and reads the arc 0.04 to 0.08 ns short; sign-off's timer reads it with
0.699 ns to spare (R12). On the layout of commit e176531 the check read 0.722 ns
of setup and 0.199 ns of hold against those limits.
