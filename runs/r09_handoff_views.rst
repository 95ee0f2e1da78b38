.. ===========================================================================
.. r09_handoff_views.rst : hand-off views of the release layout
.. ===========================================================================

=====================
R09 Hand-Off Views
=====================

The hand-off views were written by ``make handoff`` from the final layout
of commit f65b8db, with the routed tree balanced by delay cells and every
clock trunk inside its rule. The content stamps of every layout stage
matched their inputs, so no stage was run again. The layout's GDS was
missing from the copy and was merged again from the final DEF before it
was copied.

1 Views
=======

The views written and their sizes are listed below.

===================================  ==============  ==========================================
View                                 Size (bytes)    Check
===================================  ==============  ==========================================
``shp.gds``                          219,445,574     top cell ``shp``, 3,891.14 x 1,969.28 um,
                                                     369 pin shapes on datatype 16
``shp.lef``                          113,129         283 signal pins, 42 ``VDD`` and 44 ``VSS``
                                                     met5 pins, met1 to met4 blocked, met5 on
                                                     45 straps
``shp.v``                            21,242,827
``shp_pg.v``                         53,575,842
``shp_slow.spef``                    181,402,337
``shp_typical.spef``                 179,401,343
``shp_fast.spef``                    177,906,925
``shp_slow.lib``                     579,329         library ``shp_slow``, 1.60 V, 100 C
``shp_typical.lib``                  654,242         library ``shp_typical``, 1.80 V, 25 C
``shp_fast.lib``                     679,859         library ``shp_fast``, 1.95 V, -40 C
``sdc/shp_MODE_CORNER.sdc`` (6)      82,152 to       compared below
                                     82,364 each
``pin_order.txt``                    9,977           36 west and 130 east pins in order
``trunk_segments.txt``               2,177,281       831 trunk nets, 17,051 pieces, no fault
===================================  ==============  ==========================================

The abstract check refused a copy of the router's abstract without its
met3 obstruction, and wrote the 42 ``VDD`` pins back into a copy without
them. Each timing model was written in a session of its own corner, and
their arcs scale with the corner (the ``clk`` insertion arc starts at
7.064, 3.642 and 2.417 ns). The model sessions gave 0.218 ns of setup at
the slow corner and 0.072 ns of hold at the fast corner. The model writer
leaves out the exceptions that name a ``-to`` or ``-through`` point, such
as the 10 ns bounds between the clocks, so the models may be tighter than
the block on those paths.

The first build stopped at the trunk report, although the trunk check
passed, because the make rule still looked for the fault count line that
the report wrote before it opened with a summary. The rule now stops the
build only when the check fails, and a DEF with the rule taken off one
clock-gate trunk net was refused with one fault, a met4 wire of 0.300 um.

2 Constraints against the Sign-Off
==================================

The sign-off's slack run on the same layout (``--only slack``) gave the
figures that the written constraints were timed against, one mode and
corner to a session. The comparison is given below.

=======  ========  ===============  ===============  ===============  ===============
Mode     Corner    Setup, hand-off  Setup, sign-off  Hold, hand-off   Hold, sign-off
=======  ========  ===============  ===============  ===============  ===============
func     slow      0.217288 ns      0.217288 ns      0.391329 ns      0.391329 ns
func     typical   2.628157 ns      2.628157 ns      0.167465 ns      0.167465 ns
func     fast      3.482064 ns      3.482064 ns      0.071629 ns      0.071629 ns
shift    slow      2.369704 ns      2.369704 ns      0.391329 ns      0.391329 ns
shift    typical   6.121269 ns      6.121269 ns      0.171303 ns      0.171303 ns
shift    fast      7.411676 ns      7.411676 ns      0.071629 ns      0.071629 ns
=======  ========  ===============  ===============  ===============  ===============

Every figure agrees to the printed digit. The sign-off's run passed 45 of
45 slack items in 400 s, with 0.217 ns of setup and 0.072 ns of hold, the
figures of R08.

The worst setup path at the slow corner now lies inside ``u_label``, and
the path from ``desc_ready`` keeps 0.716 ns. A copy of the constraints with
the ``desc_ready`` maximum input delay of ``func`` at the slow corner raised
by 0.1 ns, the damage that R05 showed refused, therefore passed. Raised by
0.6 ns, the copy was refused::

    func   slow     setup      0.116460     0.217288    -100.8  FAULT
    SDC FAIL 1 figures missing or more than 10 ps apart

The comparison sees a wrong port delay only where it moves a worst slack.

3 Clock Tree
============

The clock report, run on the hand-off SPEF of each corner in ``func``, gave
the figures below.

=========  =================  ========  ==========  ==============
Corner     ``clk`` insertion  Skew      Tree slew   Clock-pin slew
=========  =================  ========  ==========  ==============
slow       6.472 to 7.502 ns  0.348 ns  0.470 ns    214 ps
typical    3.303 to 3.866 ns  0.215 ns  0.274 ns    121 ps
fast       2.181 to 2.566 ns  0.155 ns  0.197 ns    89 ps
=========  =================  ========  ==========  ==============

The own clock check of R08 gives 0.351, 0.213 and 0.154 ns of skew and
0.463, 0.267 and 0.191 ns of tree slew. Its extraction leaves out the
kit's via resistance, which the hand-off SPEF carries, and the few ps
between the two were not traced further.

4 Not Checked
=============

The timing models were not compared with flat timing, since the chip has
no level yet. The scan shift, DRC and LVS were not run for this record.
