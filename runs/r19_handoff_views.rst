.. ===========================================================================
.. r19_handoff_views.rst : hand-off views of the release 1.3 layout
.. ===========================================================================

=========================
R19 Hand-Off Views of 1.3
=========================

The hand-off views were written by ``make handoff CORES=4 PNR_THREADS=4``
in the working copy in which R17 built the release 1.3 layout, at commit
85312e7, whose later commits than 1753f11 change no layout input, so no
stage was run again. That layout's final DEF and synthesized netlist are
byte for byte those that the release bars (R18) built from a clean clone of
commit 1753f11. A first run of the target at commit 1753f11 stopped at the
trunk report, whose check then measured corner spacing as the larger of
the x and y gaps and found six corner pairs at 0.605 to 0.610 um (own
checks, section 6); the second run, with the corrected check, took 1,544 s,
beside the sign-off run of R18. Its Liberty views and constraints were
written in that first run and are the ones checked below.

1 Views
=======

===================================  ==============  ==========================================
View                                 Size (bytes)    Check
===================================  ==============  ==========================================
``shp.gds``                          230,009,508
``shp.lef``                          115,072         3,882.40 x 1,942.08 um, 283 signal pins,
                                                     42 ``VDD`` and 42 ``VSS`` pins on met5
``shp.v``, ``shp_pg.v``              22,225,633,
                                     53,831,837
``shp_slow.lib``, ``_typical``,      615,440,        each holds the end-word gate's three
``_fast``                            719,550,        combinational arcs to ``run_ready`` and
                                     732,770         the clock tree path arcs of ``clk`` and
                                                     ``pclk``
``shp_*.spef``                       191 to 195 MB
                                     each
``pin_order.txt``                    9,919           the order and places equal the
                                                     floorplan's
``trunk_segments.txt``               4,124,306       2,626 trunk nets, 32,289 pieces (20,923
                                                     wide on met3 or met4, 11,366 pin-access
                                                     stubs), 0 outside the rule, 887,395
                                                     spacing pairs measured; TRUNK PASS
===================================  ==============  ==========================================

The clock tree path arcs of ``clk`` in the slow model run from 3.83 to
4.23 ns (``min_clock_tree_path``, rise) and from 4.22 to 4.62 ns
(``max_clock_tree_path``, rise) over the model's input slews.

2 Checks
========

The check of the stand-alone constraints (``handoff-sdc-check``) ended
with ``SDC PASS every worst slack within 10 ps of sign-off's``; every one
of the twelve mode and corner figures equalled the sign-off's slack run
(``signoff run --only slack`` on the same layout, at the same commit) to
within 0.1 ps (func slow setup 0.220802 ns, func fast hold 0.101753 ns).

The check of the timing models against the sign-off's port figures
(``handoff-liberty-check``) ended with ``LIBERTY PASS arcs present, port
slacks within 25 ps of sign-off's``. Of 511 figures compared at the slow
and typical corners and 512 at fast, the largest differences were 11.0 ps
at an output at the slow corner, 4.0 ps at typical and 2.3 ps at fast, and
no input read more than 12.1 ps above the sign-off. The gate path from
``run_data[24]`` to ``run_ready`` read 0.5734 ns of setup slack in the
slow model, against the sign-off's 0.5758 ns (0.6993 ns in release 1.2).

The refusal (``handoff-liberty-refusal``) slowed the three gate arcs by
0.1 ns in a copy of each model and ended with ``LIBERTY REFUSAL PASS the
slowed gate was refused at every corner``: the slowed models read 0.4684,
1.0315 and 1.2276 ns at the slow, typical and fast corners against the
sign-off's 0.5758, 1.1376 and 1.3334 ns.

A timing session on the slow model alone, with the constraints' derates
left out, read 2.201 ns of setup slack at ``desc_valid`` against the
sign-off's 1.873 ns, and 1.862 ns with them: the model's arcs carry no
on-chip variation, so the chip must apply its own (Cavelo-SHP Integration
Notes, section 6.1).

3 One Corner to a Session
=========================

Each timing model is written by a session of the layout tool that loads
only its own corner's libraries and parasitics (``flow/timing_model.tcl``
with ``HANDOFF_CORNER``). A session with several corners loaded can give
the fast model the slow corner's clock-to-output, which would hide hold
misses at the chip. In the release 1.3 models, the clock-to-output of
``apb_pready`` from ``pclk`` at the smallest input slew and load reads
3.021 ns in the slow model, 1.508 ns in the typical model and 0.987 ns in
the fast model (the first value of each model's ``cell_rise`` table).

The target ``handoff-liberty-corner-refusal`` was added after R19 and run
on the same views and slack run, in the same working copy, with the
inputs left as built. It hands the Liberty port check a folder whose fast
model is a copy of another corner's model, and fails unless the check
refuses that folder with faults at the fast corner and none at the others:

==========================  ========================================  ==============================
Fast model in the copy      Check                                     Target
==========================  ========================================  ==============================
the slow model              ``LIBERTY FAIL``, 421 faults, all at      ``LIBERTY CORNER REFUSAL
                            fast (180 output setup, 180 output        PASS``
                            hold, 59 input, both gate paths)
the typical model           ``LIBERTY FAIL``, 407 faults, all at      ``LIBERTY CORNER REFUSAL
                            fast                                      PASS``
the fast model (sound)      ``LIBERTY PASS``                          fails, as it must
==========================  ========================================  ==============================

With the slow model in its place, the fast corner's hold slack at
``apb_pready`` read 2.377 ns against the sign-off's 0.400 ns, and at
``desc_valid`` 4.923 ns against 0.714 ns: a chip timed with such a model
would see about 2 to 4 ns of hold slack that the block does not have.
