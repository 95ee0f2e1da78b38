.. ===========================================================================
.. r05_handoff_views.rst : hand-off views of the final layout
.. ===========================================================================

=====================
R05 Hand-Off Views
=====================

The hand-off views were written from the final layout of commit 5438957
(``make handoff``, commit 58d5ef8), and the written constraints were timed
against the sign-off's slack run on the same layout (``signoff run
--only slack``, SIGNOFF PARTIAL with slack passed on 45 of 45 items).

The first attempt wrote everything in the router's own sessions. Its
constraints gave a worst ``func`` setup slack of 0.107 ns at the slow
corner, where the sign-off has 0.249 ns on the same path, from
``desc_ready`` to the descriptor registers. Two causes were found, each by
timing the same netlist in the timer with one input changed.

=================================================  ================  ========
Figure                                             Router's session  Sign-off
=================================================  ================  ========
late ``clk`` arrival at the reference, slow        6.469 ns          6.075 ns
``func`` hold, slow, the sign-off's SDC            0.324 ns          0.401 ns
=================================================  ================  ========

The router's reading of the mean clock arrival picks
``u_read_fabric.edge_p1_addr[54]`` as the reference register, 0.394 ns
later than the sign-off's ``g_lane[1].u_lane.right_vertex[5][9]``, and its
extraction times hold 77 ps lower with the same constraints. The extraction and the constraint sessions were moved
to OpenROAD, which the sign-off itself runs, with the kit's via resistance
set as the sign-off sets it. The abstract, netlists and timing models stay
with the router. The SPEF of the typical corner then has the sign-off's
692,582 resistor segments, and every worst slack agrees, as below.

=======  ========  =======================  ========
Mode     Corner    Setup                    Hold
=======  ========  =======================  ========
func     slow      0.249 ns (0.107 before)  0.401 ns
func     typical   2.351 ns                 0.193 ns
func     fast      3.312 ns                 0.090 ns
shift    slow      1.900 ns                 0.401 ns
shift    typical   5.876 ns                 0.193 ns
shift    fast      7.271 ns                 0.090 ns
=======  ========  =======================  ========

Every figure after the move equals the sign-off's to within 1 ps. A copy of
the constraints with the ``desc_ready`` maximum input delay raised by 0.1 ns
failed the comparison with 100 ps of difference, and a folder without the
``shift`` fast file failed on both of its figures. The abstract check
refused an abstract without its met3 obstruction, and restored the 42
``VDD`` pins of one without them.

The GDS of the layout was older than its DEF, from an earlier final stage,
so the hand-off build merged it again before copying it. The trunk check
failed as before, on 170 pieces. The timing models were not compared with
flat timing, since the block has no chip level yet.

The sign-off's power and IR drop checks (``--only power,ir``) were then run
on the same layout for the integration notes. Both passed, as below.

==============================  ==================  ==================
Figure                          R04 (2a44a2d)       R05 (5438957)
==============================  ==================  ==================
Power, workload run             269 mW              270.9 mW
Static IR drop, worst rail      1.30% (23.3 mV)     1.31% (23.6 mV)
==============================  ==================  ==================
