.. ===========================================================================
.. r01_first_synthesis.rst : cell count and the choice of LANES
.. ===========================================================================

================================
R01 First Synthesis and LANES
================================

The whole RTL at commit 80f4973 was synthesized on the aged slow library
with the project's synthesis script, once with ``LANES`` = 6 (the plan's
count) and once with ``LANES`` = 2. The cells of each unit, summed over its
copies, are listed below.

=====================  ======  ===========  ===========  ==============
Unit                   Copies  LANES = 6    LANES = 2    Plan estimate
=====================  ======  ===========  ===========  ==============
``shp_lane``           LANES   79,886       26,249       8,500 each
``shp_label``          1       21,583       22,132       11,000
``shp_boundary``       1       20,217       20,117       10,000
``shp_hull``           2       9,368        9,041        3,500 each
``shp_dispatch``       1       5,039        4,211        2,000
``shp_desc_out``       1       1,505        1,068        1,500
``shp_read_fabric``    1       562          431          4,000
``shp_cdc``            1       581          570          2,500 with APB
``shp_run_in``         1       392          414          500
``shp_apb``            1       212          201
top, gates, wrappers           788          588
Total                          140,145      85,044       89,000
=====================  ======  ===========  ===========  ==============

A lane takes about 13,200 cells and the rest of the design about 58,800.
The totals for the allowed range are therefore about 85,000 (2 lanes),
98,200 (3), 111,400 (4), 124,600 (5), 140,100 (6, synthesized) and 153,300
(7). Two lanes come nearest the planned 85,000 cells, and ``LANES`` is set
to 2. Nothing was padded or cut: the labeling and boundary units are about
twice the plan's estimate because they keep every slot's state in
flip-flops, and each lane needs larger multipliers and a row buffer.

With two lanes a row of 64 closures clears in 32 lane periods, 31 x 157 +
1 + 160 = 5,028 cycles by the count of the specification, section 4.2. The
requirements accept the time that the built lane count gives (5,120 cycles
for two lanes). The locked goal of 1,760 cycles is the six-lane figure, so
it stands open in the pending list with this reason.

Timing at synthesis: the estimate of the ``LANES`` = 2 run put the worst
``clk`` path at a slack of +0.006 ns (boundary unit, slot-touched flags to
the current-row registers, through a 57-load inverter), with the 10 ns
clock met.
