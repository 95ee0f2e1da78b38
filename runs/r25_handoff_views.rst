.. ===========================================================================
.. r25_handoff_views.rst : hand-off views of the release 1.5 layout
.. ===========================================================================

=========================
R25 Hand-Off Views of 1.5
=========================

The hand-off views of release 1.5 were written by ``make handoff CORES=4``
in a working copy of the release commit 575c5e5, after ``make final`` had
built its layout there from the kit's libraries (6 min 9 s). That layout is
the release layout: the release bars (R24) built it from a clean clone of
the same commit, and their final DEF, final netlist and synthesized netlist
are byte for byte those of the working copy (md5 compared). The target ran
once, beside the release bars, in 19 min 27 s, and every one of its checks
passed. A first set of views, written the same way from the layout of
commit 9159089 before the port-buffer step of commit df2149c (R24), passed
the same checks and was set aside with that layout.

1 Views
=======

The abstract is 3,922.88 x 1,923.04 um with 283 signal pins and 42 met5
pins on each supply, as in release 1.4. The pin order check found 35 pins
on the west edge and 130 on the east edge in order. The trunk check of the
view step found 24,605 trunk pieces, 15,105 at twice minimum width on met3
or met4 and 9,500 pin-access stubs, none outside the rule (release 1.4:
31,519 pieces). The sign-off's slack run on the layout passed 45 of 45
items in 361 s.

2 Checks
========

The written constraints, read with ``shp.v`` and the SPEF of their corner,
one corner a session, gave the worst slacks below. Each equals the
sign-off's slack run to within 0.1 ps (tolerance 10 ps).

=======  ========  ============  ===========
Mode     Corner    Setup slack   Hold slack
=======  ========  ============  ===========
func     slow      0.186114 ns   0.436132 ns
func     typical   1.067344 ns   0.154969 ns
func     fast      1.276195 ns   0.069566 ns
shift    slow      0.589997 ns   0.436132 ns
shift    typical   5.277360 ns   0.154969 ns
shift    fast      6.894605 ns   0.069566 ns
=======  ========  ============  ===========

The port delays of the files count from these clock arrivals at their
reference registers, which the files name in their first lines.

========  ===============  ===============  ===============  ===============
Corner    ``clk`` early    ``clk`` late     ``pclk`` early   ``pclk`` late
========  ===============  ===============  ===============  ===============
slow      3.640837 ns      4.024083 ns      1.833843 ns      2.026879 ns
typical   1.867835 ns      2.064449 ns      0.943045 ns      1.042312 ns
fast      1.240989 ns      1.371619 ns      0.630322 ns      0.696672 ns
========  ===============  ===============  ===============  ===============

The Liberty port check compared 515, 514 and 514 port figures of the slow,
typical and fast models with the sign-off's and found the largest
difference 10.9, 6.0 and 4.0 ps at the outputs and 3.5, 2.0 and 1.3 ps
above the sign-off at the inputs, within its tolerance of 25 ps. The
refusal check slowed the end-word gate's arc in a copy of each model and
saw it refused at every corner (``run_data[25]`` to ``run_ready``: 0.3589
against 0.4737 ns at slow, 0.9563 against 1.0673 ns at typical, 1.1672
against 1.2762 ns at fast). With the slow model copied in as the fast one,
the corner refusal check found 425 faults, all at the fast corner, and
refused the copy (release 1.4: 429).

The models give the clock ports' insertion delay as clock tree path arcs,
at the smallest input transition of their tables: ``clk`` 3.571 to
4.007 ns, ``pclk`` 1.617 to 1.757 ns at slow; 1.824 to 2.044 and 0.835 to
0.918 ns at typical; 1.206 to 1.356 and 0.559 to 0.620 ns at fast. These
arcs are not compared by any check.
