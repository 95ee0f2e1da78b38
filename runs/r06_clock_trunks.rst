.. ===========================================================================
.. r06_clock_trunks.rst : clock trunk rule met on the routed layout
.. ===========================================================================

====================
R06 Clock Trunk Rule
====================

The trunk check on the layout of commit 5438957 found 170 trunk pieces
outside the rule of twice width and twice spacing on met3 and met4. Three
causes were found and mended in turn, each followed by a full run from the
stage it changed and the trunk check on the routed DEF.

1 Causes and Fixes
==================

Four leaf nets that feed only a port delay buffer had become trunk nets
after the rule was set, so they routed at the default width, three of them
on met2 for 10 to 15 um. The rule now comes after the delay buffers, and
the clock tree stage had stopped there with ODB-0368 on a dont_touch delay
buffer. Delay buffers now keep their size when the rule upsizes drivers.

The met3 pads of the via stacks from the met1 rails to the met4 straps sat
midway between two met3 tracks, so the nearest tracks past a strap were
0.34 and 1.02 um from each pad. A trunk wire of twice width could cross a
strap at 0.555 um from a pad at best, against the rule's 0.6 um, and the
router, which spaces supply wires by the layer's rule alone, crossed there.
The power grid now puts those pads on a met3 track. A trunk wire then
crosses 0.895 um from them, and signal wires have three tracks of four
across a strap column where they had two.

The trunk ends and turns beside a strap column were still placed at the
layer's spacing from the pads and strap ends, up to 0.2 um short as the
check measures them. After detailed routing the route stage measures every
wide trunk piece against the supply shapes, puts a routing obstruction
0.3 um wider than each shape found too near, routes those trunk nets again
first, and removes the obstructions. Trunk pieces narrowed away from a pin
count too, and the signal nets through that gcell are routed again with
the trunk net.

2 Results
=========

The trunk check's figures after each fix are listed below.

==========================  =======  =================  ============  =============
Class                       before   delay buffers      grid pads     route repair
==========================  =======  =================  ============  =============
spacing to another wire     160      164                58            0
met2 beyond pin access      3        0                  0             0
default width               7        2                  1             0
trunk nets without rule     4        0                  0             0
==========================  =======  =================  ============  =============

The route stage logged the repair as follows::

    TRUNK faults after routing: 51
    TRUNK round 1: 47 trunk nets and 0 others routed again, faults left: 7
    TRUNK round 2: 4 trunk nets and 9 others routed again, faults left: 0

The final report reads 269 trunk nets, 13,437 pieces checked (9,605 wide on
met3 or met4 and 3,832 pin-access stubs) and no fault. The router and
check-route found no violation.

The timing of the stages before and after is listed below, setup at the
aged corner and hold at the fast corner on ``clk``.

=============  ============  ============  ============  ============
Layout         route setup   route hold    final setup   final hold
=============  ============  ============  ============  ============
before         +0.146 ns     +0.096 ns     +0.145 ns     +0.097 ns
delay buffers  +0.136 ns     +0.092 ns     +0.122 ns     +0.093 ns
grid pads      +0.092 ns     +0.089 ns     +0.085 ns     +0.090 ns
route repair   +0.089 ns     +0.090 ns     +0.081 ns     +0.091 ns
=============  ============  ============  ============  ============

The grid change moved the placement and the tree, which took 37 ps of
setup at the final stage. No endpoint fails in any group.

The sign-off's static IR drop check on the final layout gave 1.25% on VDD
(22.6 mV) and 1.29% on VSS (23.3 mV), against 1.30% (23.3 mV) in R04, so
the grid's pads on the track left the drop as it was.

3 Open Points
=============

The trunk check extends the ends of supply wires by half their width, as
for a path of signal wiring, although the database draws them flush. Pads
are therefore taken 0.165 um longer and strap ends 0.8 um longer than they
are, and the route repair keeps to that reading. Fifty-eight clock nets
drive nothing and are left out of the check. The GDS was not rebuilt, and
DRC and LVS were not run for this record.
