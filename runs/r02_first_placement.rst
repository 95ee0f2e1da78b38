.. ===========================================================================
.. r02_first_placement.rst : first placement of the real netlist
.. ===========================================================================

=========================
R02 First Placement
=========================

The netlist synthesized at 07:40 (85,987 cells, 24,780 flip-flops, two
lanes) went through the floorplan, grid, scan swap, stitching and placement
stages. The outline came to 3,902.6 x 1,974.7 um of die and 3,862.2 x
1,931.2 um of core, aspect 2.0, at 56.0% starting utilization. All
flip-flops were swapped to scan cells and stitched into 16 chains, 15 of
1,639 flip-flops on ``clk`` and one of 195 on ``pclk``.

The first placement missed ``clk`` by -0.293 ns and reset recovery by
-0.006 ns at the aged corner with ideal clocks. The worst paths were the
lanes' coordinate products (``batch1_dx`` to ``batch2_xx``) and the labeling
unit's perimeter stage (``r2_width`` to ``r3_half_perimeter``), both long
but within one stage of logic, so the fix was one setup repair after
detailed placement rather than an RTL change.

============================  ===========  ==========
Path group, aged corner       Before       After
============================  ===========  ==========
``clk`` setup                 -0.293 ns    +0.518 ns
``pclk`` setup                             +5.999 ns
reset recovery                -0.006 ns    +1.637 ns
``clk`` hold, fast corner                  +0.123 ns
============================  ===========  ==========

The congestion estimate first showed 139% of easy capacity in the 77 um
corridor between the line memory and H0, with 946 tracks over 115%.
Starting the macro rows at 810 um instead of 760 um widened the corridor to
107 um, and the worst spot fell to 119% with 53 tracks over 115%. The gap
between the line and record memories was widened to 140 um for the run
pins, which took its spot from 128% to 116%.

The early sign-off run on the placed DEF passed lock, sdc (23 items),
constrained (19), exceptions (3) and the tap rule. The floorplan check
found no fault, and was seen to fail on three damaged copies of the DEF (a
rotated macro, a wrong pin edge and bit order with a plain flip-flop, and a
chain that ends on a synchronizer and mixes clocks).
