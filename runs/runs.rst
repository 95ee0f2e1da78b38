.. ===========================================================================
.. runs.rst : table of the layout and sign-off runs
.. ===========================================================================

===============
Cavelo-SHP Runs
===============

Each run that decided something is listed below, with its record. Slacks
are at the aged slow corner for setup and the fast corner for hold.

=====  ==============================  =============  ==========  ======  ==========  =========  ====  ==========
Run    What                            Stage reached  WNS         TNS     Hold        Overflow   DRC   Area
=====  ==============================  =============  ==========  ======  ==========  =========  ====  ==========
R01    first synthesis, LANES choice   synthesis      +0.006 est  0                                    4.01 mm2
R02    first placement                 placement      +0.518      0       +0.123      est. 119%        7.46 mm2
R03    clock tree, routing, GDS        GDS            -1.137      n/a     +0.064      0          0     7.46 mm2
R04    whole sign-off, 2a44a2d         GDS            +0.145      0       +0.027      0          0     7.42 mm2
R05    hand-off views of 5438957       GDS            +0.249      0       +0.090                       7.42 mm2
R06    clock trunk rule met            final DEF      +0.081      0       +0.091      0          0     7.42 mm2
R07    clock tree to the plan          GDS            +0.217      0       +0.072      0          0     7.42 mm2
R08    whole sign-off, f65b8db         GDS            +0.217      0       +0.072      0          0     7.42 mm2
R09    hand-off views of f65b8db       GDS            +0.217      0       +0.072                       7.42 mm2
R10    release bars, f65b8db           GDS            +0.217      0       +0.072      0          0     7.42 mm2
R11    release bars 1.1, b0860a3       GDS            +0.217      0       +0.072      0          0     7.42 mm2
R12    release bars 1.2, 6e12bef       GDS            +0.186      0       +0.091      0          0     7.49 mm2
R13    hand-off views of 3e5762a       GDS            +0.186      0       +0.091                       7.49 mm2
R14    power and tree of release 1.2   measurement                                                     7.49 mm2
R15    first designed clock trees      clock tree                                                      7.49 mm2
R16    first routed layouts of 1.3     final DEF      +0.174      0       +0.106      0          n/r   7.54 mm2
R17    trial E, reset at the centre    final DEF      +0.221      0       +0.102      0          n/r   7.54 mm2
R18    release bars 1.3, 1753f11       GDS            +0.221      0       +0.102      0          0     7.54 mm2
R19    hand-off views of 1753f11       GDS            +0.221      0       +0.102                       7.54 mm2
R20    1.4 working layout, a0786f4     GDS            +0.215      0       +0.050      0          0     7.54 mm2
R21    release bars 1.4, c4e66dc       GDS            +0.215      0       +0.050      0          0     7.54 mm2
R22    hand-off views of a0786f4       GDS            +0.215      0       +0.050                       7.54 mm2
R23    clock tree trials of 1.5        final DEF      +0.197      0       +0.056      0          n/r   7.54 mm2
R24    release bars 1.5, 575c5e5       GDS            +0.186      0       +0.070      0          0     7.54 mm2
R25    hand-off views of 575c5e5       GDS            +0.186      0       +0.070                       7.54 mm2
R26    sign-off 1.6, 72d8096           GDS            +0.155      0       +0.095      0          0     7.54 mm2
R27    hand-off views of 72d8096       GDS            +0.155      0       +0.095                       7.54 mm2
R28    end-word hold bound, 63ab238    simulation                                                      7.54 mm2
=====  ==============================  =============  ==========  ======  ==========  =========  ====  ==========

R28 changes no layout. It ran the testbench cases and the hull schedule
test of the end-word hold bound, and the sign-off's bench, placement,
power and goals groups on the layout of R26.
R26 is the whole sign-off of release 1.6, not the release bars, since the
closure latency goal is open on the pending list. Its layout was built
from a clean clone of commit 72d8096, and R27 gives the views written
from the same layout in a working copy.
R23 gives the sign-off's figures of trial E, the kept tree, from its run
with ``--record`` over the placement, routing, slack, power, constraint and
exception groups. The release layout adds a port buffer at global routing
to trial E's flow; R24 built it from a clean clone of commit 575c5e5, and
R25 gives the views written from the same layout in a working copy.
R20 is the sign-off of the release 1.4 working layout with ``--record``, not
the release bars (R21), whose clean clone built the same final DEF and
netlists byte for byte.
R22 is the sign-off's slack run on the layout of R20, from which the
hand-off views of release 1.4 were written. Its first run failed the
refusal check on a fault of the check script.
R16 and R17 ran no DRC or LVS deck, so their DRC column is not run (n/r).
R17 gives the sign-off's figures of its record run, on the layout that R18
built again byte for byte from a clean clone of commit 1753f11, and R19
the views written from it. R12 judges
the layout of release 1.2, built from a clean clone of commit
6e12bef, whose layout inputs are those of commit 3e5762a, and R13 gives
the views written from the same layout built from a clean clone of
3e5762a. R11 judges the layout of
commit f65b8db with the testbench of release 1.1. R03 gives the sign-off's timing of its layout, whose shift-mode recovery
failed; the flow's own figures were +0.179 ns and +0.089 ns. R06 gives the
flow's own figures. R03 to R10 areas are core areas. R05 and R09 are the
sign-off's slack runs on the layouts of commits 5438957 and f65b8db, from
which the hand-off views were written, and R07 the sign-off of every layout
and timing check on the layout of commit 90ee239.
The overflow of R02 is the placement estimate's worst spot against easy
capacity, and the routed runs report no overflow.
