.. ===========================================================================
.. r13_handoff_views.rst : hand-off views of the release 1.2 layout
.. ===========================================================================

=========================
R13 Hand-Off Views of 1.2
=========================

The hand-off views were written by ``make handoff CORES=4`` in the clean
clone in which R12 built and signed off the layout of commit 3e5762a (the
clone was then at commit 3f1431b, whose later commits change no layout
input, so no stage was run again). The target took 1,446 s, beside the
sign-off run of R12.

1 Views
=======

===================================  ==============  ==========================================
View                                 Size (bytes)    Check
===================================  ==============  ==========================================
``shp.gds``                          230,088,564
``shp.lef``                          116,680
``shp.v``, ``shp_pg.v``              22,199,596,
                                     55,155,945
``shp_slow.lib``, ``_typical``,      606,633,        each holds the end-word gate's three
``_fast``                            677,388,        combinational arcs to ``run_ready``
                                     700,344
``shp_*.spef``                       about 190 MB
                                     each
``pin_order.txt``                                    PINS PASS
``trunk_segments.txt``                               14,738 pieces, 0 outside the rule,
                                                     TRUNK PASS
===================================  ==============  ==========================================

2 Checks
========

The check of the stand-alone constraints (``handoff-sdc-check``) ended
with ``SDC PASS every worst slack within 10 ps of sign-off's``; every one
of the twelve mode and corner figures equalled the sign-off's slack run
to within 0.1 ps (func slow setup 0.185835 ns, func fast hold 0.091063 ns).

The check of the timing models against the sign-off's port figures
(``handoff-liberty-check``) ended with ``LIBERTY PASS arcs present, port
slacks within 25 ps of sign-off's``. Of 511 figures compared a corner,
the largest differences were 16.8 ps at an output at the slow corner,
7.3 ps at typical and 2.8 ps at fast, and no input read more than 8.6 ps
above the sign-off. The gate path from ``run_data[24]`` to ``run_ready``
read 0.6975 ns of setup slack in the slow model, against the sign-off's
0.6993 ns.

The refusal (``handoff-liberty-refusal``) slowed the three gate arcs by
0.1 ns in a copy of each model and ended with ``LIBERTY REFUSAL PASS the
slowed gate was refused at every corner``: the slowed models read 0.5925,
1.0909 and 1.2594 ns at the slow, typical and fast corners against the
sign-off's 0.6993, 1.1962 and 1.3647 ns.
