.. ===========================================================================
.. r27_handoff_views.rst : hand-off views of the release 1.6 layout
.. ===========================================================================

=========================
R27 Hand-Off Views of 1.6
=========================

The hand-off views of release 1.6 were written by ``make handoff CORES=3``
in a working copy of commit 72d8096, on the layout whose sign-off figures
that commit records. That layout is the release layout: the sign-off of R26
built it from a clean clone of the same commit, and its final DEF, final
netlist and synthesized netlist are byte for byte those of the working copy
(md5 compared). The target ran once, from 03:37:35 to 04:07:07 UTC
(29 min 32 s), beside the layout stages and the first sign-off run of R26.
It exited 0, and every one of its checks passed.

1 Views
=======

The abstract is 3,922.88 x 1,923.04 um with 283 signal pins and 42 met5
pins on each supply, as in release 1.5, with the supply pins as the router
wrote them. The pin order check found 35 pins on the west edge and 130 on
the east edge in order. The trunk check of the view step found 1,546 trunk
nets and 27,796 trunk pieces, 17,641 at twice minimum width on met3 or met4
and 10,155 pin-access stubs, none outside the rule, and 700,655 pairs of a
wide piece and a nearby wire, none under the rule's spacing (release 1.5:
24,605 pieces on 1,439 nets). The sign-off's slack run on the layout passed
45 of 45 items in 523 s.

2 Checks
========

The written constraints, read with ``shp.v`` and the SPEF of their corner,
one corner a session, gave the worst slacks below. Each equals the
sign-off's slack run to within 0.1 ps (tolerance 10 ps).

=======  ========  ============  ===========
Mode     Corner    Setup slack   Hold slack
=======  ========  ============  ===========
func     slow      0.155069 ns   0.407834 ns
func     typical   1.185844 ns   0.161599 ns
func     fast      1.358906 ns   0.094635 ns
shift    slow      0.718463 ns   0.536003 ns
shift    typical   5.405764 ns   0.208971 ns
shift    fast      6.994151 ns   0.106848 ns
=======  ========  ============  ===========

The port delays of the files count from these clock arrivals at their
reference registers, which the files name in their first lines.

========  ===============  ===============  ===============  ===============
Corner    ``clk`` early    ``clk`` late     ``pclk`` early   ``pclk`` late
========  ===============  ===============  ===============  ===============
slow      3.728284 ns      4.120735 ns      1.880420 ns      2.078359 ns
typical   1.901130 ns      2.101249 ns      0.964496 ns      1.066021 ns
fast      1.258521 ns      1.390996 ns      0.645076 ns      0.712978 ns
========  ===============  ===============  ===============  ===============

The Liberty port check compared 514, 513 and 513 port figures of the slow,
typical and fast models with the sign-off's and found the largest
difference 10.2, 3.6 and 1.9 ps at the outputs and 4.0, 2.5 and 1.5 ps
above the sign-off at the inputs, within its tolerance of 25 ps (release
1.5: 10.9, 6.0 and 4.0 ps, and 3.5, 2.0 and 1.3 ps). At the slow corner
the sign-off's worst setup path into ``run_ready`` now starts at
``run_valid`` (0.6384 ns in the model against 0.6405 ns), and at typical
and fast at ``run_data[25]``. The refusal check slowed the end-word gate's
arcs by 0.1 ns in a copy of each model and saw them refused at every corner
(0.5334 against 0.6405 ns at slow, 1.0796 against 1.1858 ns at typical,
1.2533 against 1.3589 ns at fast). With the slow model copied in as the
fast one, the corner refusal check found 430 faults, all at the fast
corner, and refused the copy (release 1.5: 425).

The models give the clock ports' insertion delay as clock tree path arcs
(``cell_rise``, smallest input transition): ``clk`` 3.668 to 4.069 ns,
``pclk`` 1.649 to 1.800 ns at slow; 1.867 to 2.084 and 0.836 to 0.930 ns
at typical; 1.226 to 1.383 and 0.556 to 0.624 ns at fast. These arcs are
not compared by any check.

3 Sessions on the Same Layout
=============================

The sessions below ran in the same working copy after the target, each
with at most two threads and each into a folder of its own. The model check
was run again with ``--list`` and passed as before. Its largest differences
are setup at ``scan_out[14]`` in the slow model (2.6037 against 2.6139 ns,
the model on the pessimistic side) and hold at ``scan_in[3]`` (1.0298
against 1.0257 ns). In its sessions the slow model shows 10.923 ns of slack
at ``rst_n`` and 10.118 ns at ``presetn``. The slow model timed with the 5%
derates taken out of its constraints gave 2.697 ns of setup slack at
``desc_valid``, against 2.391 ns with them and the sign-off's 2.396 ns.
The gate test-enable trace (``scripts/gate_enables.py`` on the final
netlist) found 2,618 clock gates, every test enable from ``scan_en``.
The constraint check, run on copies of the constraint files in which the
``func`` slow file raises the ``desc_ready`` maximum input delay by 0.6 and
by 0.1 ns, passed both with the figures of section 2. The ``desc_ready``
paths keep 1.519 ns of setup slack in that file (to
``u_desc_out.desc_data[52]``), so neither raise reaches the worst path.

``make scan-enable-arrival CHECK_THREADS=2`` timed ``scan_en`` from its
port at the aged slow corner on the flow's final parasitics, and a second
session on the same inputs took the latest fall at every pin of each group.
Their figures are below, counted from the port.

=====================  ======  =============  ============  ======================================================
SCE pins               Pins    Least slack    Target        Latest fall (second session)
=====================  ======  =============  ============  ======================================================
``clk`` gates          2,614   17.825 ns      10.295 ns     9.837 ns, ``clk_tree_11q3q01_tap_out_gate_leaf3437``
``clk`` flip-flops     24,532  18.802 ns      9.775 ns      9.775 ns, ``u_read_fabric.edge_p1_addr[35]``
``pclk`` gates         4       -8.808 ns      4.078 ns      3.869 ns, ``pclk_gate_leaf3490``
``pclk`` flip-flops    196     -10.492 ns     5.261 ns      5.263 ns, ``u_apb.apb_prdata[1]``
=====================  ======  =============  ============  ======================================================

The target's figure from the port follows the worst path through the pin
of least slack, which for both gate groups is a rising one (10.295 and
4.078 ns), so the gates' latest fall is taken from the second session. The
``pclk`` slacks are taken against the 10 ns bound between the clocks, which
the input budget alone exceeds, so only their arrivals count. The falling
path to the latest ``clk`` flip-flop passes 17 inverters and buffers (32 in
release 1.5).

``make check-clocks`` and ``make check-sram-slew``, with
``CHECK_THREADS=2``, passed in the same working copy before the sign-off
of R26 ended, and their reports equal those of its own checks. The timing
models were compared with the sign-off's figures only, not with flat timing
of a chip. No step of the target checks ``shp.gds``, which equals the
merged GDS of R26's clean clone but for the dates of its library and
cells (2,888 bytes).
