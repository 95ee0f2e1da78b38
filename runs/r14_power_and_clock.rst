.. ===========================================================================
.. r14_power_and_clock.rst : power split and register bank loads of 1.2
.. ===========================================================================

========================================
R14 Power and Clock Tree of Release 1.2
========================================

The power goal of release 1.3 is 245 mW on the workload run, against
271.6 mW at release 1.2, so 26.6 mW must come off. This record splits the
release 1.2 figure by cell group and measures how often each register bank
and each SRAM port is used on the same workload. Nothing in the design was
changed. The inputs are the R12 sign-off run on a clean clone of commit
6e12bef: its instance power table, its report, the activity that its power
run read, and the final netlist. The power table is at the typical corner
(tt, 1.80 V, 25 C) with the parasitics of the final layout and the gate-level
activity of the workload run.

The tables were made by the two commands below, the first in 14 s and the
second in 15 s with the simulation on four threads.

::

    make power-groups SIGNOFF_OUT=<R12 build>/signoff/shp CHECK_NETLIST=<R12 build>/pnr/6_final.v
    make bank-loads SIGNOFF_OUT=<R12 build>/signoff/shp CHECK_THREADS=4

Power by Group
==============

The groups below sum to the report's ``power_mw`` to within 0.0001 mW.
Clock cells were found by walking the netlist from ``clk`` and ``pclk``
through buffers, inverters and the clock gates to the register and SRAM
clock pins. A net's switching power is charged to the cell that drives it,
so the wire and pin load of the clock nets (register clock pins included)
stands in the clock buffer and clock gate rows. A leaf buffer drives a
register or SRAM clock pin, and an upper buffer drives only other clock
cells. "Behind a gate" means that an ``sdlclkp`` stands between the root
and the cell.

========================================  =======  ========  =========  =======
Group                                     Cells    Internal  Switching  Total
                                                   (mW)      (mW)       (mW)
========================================  =======  ========  =========  =======
Clock upper buffers, ``clk``, ungated         370     2.954      8.031   10.986
Clock upper buffers, ``clk``, gated           184     0.711      1.329    2.039
Clock leaf buffers, ``clk``, ungated        1,626    12.057     16.931   28.988
Clock leaf buffers, ``clk``, gated            989     1.684      3.064    4.748
Clock buffers, ``pclk``, all                   47     0.230      0.223    0.453
Clock gates (``sdlclkp``), all 6                6     0.020      0.006    0.026
Registers, ungated                         16,233    77.734      0.058   77.792
Registers, behind a clock gate              8,467    13.961      0.115   14.076
Combinational logic and hold buffers       83,487     0.361      1.573    1.935
Physical cells (decap, fill, tap, diode)  364,999     0.000      0.000    0.001
SRAM Liberty power                             14    54.427      0.002   54.570
SRAM fixed figure, limits file                 14                        76.000
Sum                                                                     271.615
``power_mw`` of the report                                              271.615
========================================  =======  ========  =========  =======

Leakage is 0.143 mW in all and is left out of the columns but not of the
totals. The clock rows sum to the report's ``clock_power_mw`` (47.241 mW),
the registers to ``sequential_power_mw`` (91.868 mW) and the combinational
row to ``combinational_power_mw`` (1.936 mW). The SRAMs' 130.570 mW of
``macro_power_mw`` is the fixed figure of the limits file's macro power
table, 8 mW for each of the 512x32 and 256x32 macros and 5 mW for each of
the twelve 1024x8 (76 mW), with the SRAMs' own Liberty power of 54.570 mW
on top. Standard cells thus draw 141.0 mW, and the 26.6 mW to be saved is
18.9% of it. The limits file's note gives about 78 mW for the SRAMs and
14% of the standard cells, which does not agree with this split.

The register rows cannot be split into clock pin and data power from the
table, which gives one internal figure per cell. The clock pin share below
is an estimate: each register's CLK pin rise and fall energies from the
typical Liberty, at 0.10 ns slew, times the transition rate of its CLK pin
in the activity. The tables are nearly flat in slew (for ``sedfxtp_1``,
0.0492 to 0.0500 pJ a cycle from 0.01 to 1.5 ns). An ungated
``sedfxtp_1`` whose data never changes is 4.927 uW in the table, and the
estimate gives 0.0493 pJ at 100 MHz, 4.93 uW.

=============  =======  =======  =========  ==============
Unit           Clock    Flops    Total      CLK pin, est.
                                 (mW)       (mW)
=============  =======  =======  =========  ==============
lane 0         gated      2,788      6.769           6.629
lane 1         gated      2,788      6.766           6.630
hull 0         gated        922      0.270           0.261
hull 1         gated        922      0.270           0.261
label          ungated    6,385     30.567          30.545
boundary       ungated    7,544     36.736          36.682
boundary       gated      1,024      0.001           0.001
dispatch       ungated      866      4.147           4.148
desc_out       ungated      534      2.630           2.627
read_fabric    ungated      384      1.620           1.540
cdc and apb    ungated      359      1.316           1.308
cdc and apb    gated         23      0.000           0.000
others         ungated      161      0.776           0.773
All                      24,700     91.868          91.405
=============  =======  =======  =========  ==============

The registers' power is thus almost all clock pin power (91.4 of
91.9 mW): on this workload the data of most registers seldom changes. The
ungated registers of the labeling and boundary units draw 67.3 mW.

The SRAM macros' Liberty charges 9.389 pJ (1024x8), 9.589 pJ (256x32) and
13.808 pJ (512x32) at every rise and every fall of ``clk0`` and of
``clk1``. The ``when`` groups of each clock pin (``csb`` and ``web`` high or
low) all carry the same energy, so an edge costs the same whether the port
is selected or not. Each port therefore draws the same power on this
workload, whatever its use.

=====================================  ==========  ==========  ==========
Macro                                  ``clk0``    ``clk1``    Total
                                       (mW)        (mW)        (mW)
=====================================  ==========  ==========  ==========
``u_line_mem`` (512x32)                     2.762       2.762       5.541
``u_record_mem`` (256x32)                   1.918       1.918       3.846
``g_hull_mem[0..3]`` (1024x8), each         1.878       1.878       3.765
``g_edge_mem[0..7]`` (1024x8), each         1.878       1.878       3.765
=====================================  ==========  ==========  ==========

The totals include 0.0095 to 0.0177 mW of leakage per macro and at most
0.0005 mW of switching on their outputs.

Register Banks
==============

A bank is a register or array of the RTL, named in the netlist as
``unit.name[...]`` with its bit index taken off. The bank table of the
measurement holds 843 banks and the SRAM ports. The workload case was
simulated on the RTL with the locked testbench, unchanged, beside a monitor
module that the bank script writes from the instance table. On every
falling core clock edge out of reset it compares every word of every bank
with the previous edge, and it reads every SRAM chip select. The run passed
the bench (BENCH PASS) and counted 75,236 cycles out of reset, of the
75,247 cycles that the bench reports for the workload.

Two figures come from this RTL run. The any-bit share is the share of
cycles in which some bit of the bank changed. The mean slot share is, for
an array, the share of cycles in which one word (slot) changed, averaged
over the words. A load that writes the value already held is not a change,
so both are lower bounds of the enable share. Beside them stands the mean
share of cycles in which the DE pin of the bank's enable flip-flops was
high, from the gate-level activity of the same workload on the final
netlist; it counts every load. Register power is the bank's flip-flops in
the instance power table. Lane and hull banks are given for lane 0 and
hull 0, with lane 1 and hull 1 the same to within the figures shown where
no second figure is given, and their power is for both instances.

The largest banks, and the queues and hull arrays, are below.

==================================  =======  ======  =========  =========  ======  ======
Bank                                Flops    Type    Any bit    Per slot   DE      Power
                                                     (%)        (%)        (%)     (mW)
==================================  =======  ======  =========  =========  ======  ======
``u_boundary.buffer``                 1,024  enable       0.00      0.000   0.000   0.001
``u_boundary.slot_area``              1,024  enable       1.42      0.022   0.045   5.049
``u_label.slot_open_line``            1,024  enable       0.68      0.011   0.011   5.043
``u_boundary.slot_anchor``              832  enable       0.23      0.004   0.045   4.107
``u_boundary.slot_perim``               768  enable       1.31      0.020   0.045   3.787
``u_boundary.slot_xmax``                768  enable       0.80      0.013   0.045   3.792
``u_boundary.slot_xmin``                768  enable       0.34      0.005   0.045   3.792
``u_label.slot_max``                    768  enable       0.80      0.013   0.023   3.787
``u_label.slot_min``                    768  enable       0.34      0.005   0.023   3.777
``u_label.table_previous``              768  mixed        0.00      0.001   0.033   3.417
``u_boundary.slot_first``               704  plain        0.60      0.009           3.320
``g_lane[*].u_lane.edge_buffer``    512 x 2  enable       0.38      0.048   0.048   2.701
``u_boundary.slot_left``                512  enable       0.31      0.005   0.045   2.526
``u_boundary.slot_right``               512  enable       0.85      0.013   0.045   2.526
``u_boundary.slot_hgt``                 448  plain        2.04      0.032           2.113
``u_dispatch.group_tag``                448  enable       0.01      0.011   0.011   2.207
``u_desc_out.entry``                    387  enable       0.68      0.227   0.227   1.908
``u_label.slot_open_order``             384  enable       0.08      0.001   0.011   1.892
``u_label.table_current``               384  enable       0.08      0.001   0.023   1.891
``u_label.event_queue``                 320  mixed        2.94      0.587   1.470   1.579
``g_hull[*].u_hull.count``          256 x 2  plain        0.85      0.013           0.147
``u_label.slot_lane_holds``             192  plain        0.69      0.021           0.905
``u_label.fetch_queue``                 155  enable       0.88      0.478   0.643   0.766
``g_hull[*].u_hull.chain_x``         64 x 2  enable  0.42/1.79  0.05/0.22   0.266   0.040
``g_hull[*].u_hull.chain_y``         48 x 2  enable       0.68      0.085   0.266   0.030
``g_hull[*].u_hull.survivor_x``      64 x 2  enable       0.00      0.000   0.000   0.039
``g_hull[*].u_hull.absorbed_x``      64 x 2  enable       0.00      0.000   0.000   0.039
==================================  =======  ======  =========  =========  ======  ======

"Mixed" banks hold both enable and plain flip-flops (384 and 316 enable
flip-flops of 768 and 320). ``u_boundary.buffer`` and the hull's
``survivor`` and ``absorbed`` arrays never changed on this workload, and
the buffer already stands behind the merge clock gate.
``u_dispatch.group_tag`` changed in 8 cycles, and all 64 of its words
changed in each of them. Of the 843 banks, those that changed in
more than 3% of cycles are mainly the lanes' pipeline registers and the
read fabric's address registers (``u_read_fabric.edge_p1_addr``, 97.2%),
all small.

Each SRAM port was enabled in the share of cycles below (chip select low
at the falling edge, RTL run). These equal the gate-level activity's static
probabilities of ``csb0`` and ``csb1`` to the cycle (for example 4,352
cycles for port 0 of ``u_record_mem`` in both).

=============================================  ==========  ==========
Macro                                          Port 0 (%)  Port 1 (%)
=============================================  ==========  ==========
``u_line_mem``                                       1.45        0.83
``u_record_mem``                                     5.78        2.72
``g_hull_mem[0..3]``, each                           2.13        5.44
``g_edge_mem[0]`` and ``[4]``                        0.26        0.77
``g_edge_mem[2]`` and ``[6]``                        0.34        0.77
``g_edge_mem[1]``, ``[3]``, ``[5]``, ``[7]``         0.43        0.77
=============================================  ==========  ==========

Where the 26.6 mW Can Come From
===============================

The 26.6 mW can come from the clock pins of registers that hold their
value: the ungated slot arrays of the boundary unit (``u_boundary.slot_*``,
6,464 flip-flops, 31.6 mW) and the labeling unit's slot arrays and run
tables (``u_label.slot_*`` and ``u_label.table_*``, 4,672 flip-flops,
22.5 mW) draw 54.1 mW together, almost all of it at clock edges, while no
one of these 24 banks changes in more than 2.9% of the workload's cycles
(``u_boundary.slot_touched``), and the large arrays in at most 2.04%. A
clock gate per bank that is open only in the cycles in which the bank
changes would take up to 53.7 mW of register power off at the Liberty's
figures, before the
gates' own power and with the leaf buffers (29.0 mW ungated in all) still
toggling unless they too stand behind the gates. A second source is the
SRAM clock pins, 54.4 mW charged at every edge while no port is enabled in
more than 5.8% of cycles. The 76 mW fixed macro figure of the limits file
cannot be reduced.

Not Checked
===========

These figures are at the typical corner only, and the SRAM figures rest on
the kit's typical-only views, so they are estimates. The split of register
power into clock pin and data is an estimate from the Liberty tables at
one slew, since the power table gives one internal figure per cell. The
bank figures are from one workload case; the value-change shares are lower
bounds of the load shares, and the enable (DE) shares are per bit, so the
share of cycles in which any bit of a bank is enabled was not measured. The
APB registers on ``pclk`` were sampled on the core clock. No clock gate was
tried, and no saving above was measured.

Clock Tree by Level
===================

The ``clk`` tree of the release 1.2 layout was measured level by level on
the routed database of a clean clone of commit 6e12bef (the layout of R12),
with sign-off's extracted parasitics of each corner, the func constraints and
propagated clocks. A level is the number of buffers, delay cells and clock
gates between the ``clk`` pin and a cell's output. The commands were:

.. code-block:: sh

   make lib
   make clock-levels LEVELS_DB=<release 1.2 layout>/6_final.odb \
       LEVELS_SPEF_DIR=<release 1.2 sign-off>/parasitics

``scripts/clock_levels.tcl`` walks the tree from the port and writes
``clock_levels.txt``, ``sinks.txt`` and ``balance_cells.txt`` for each corner
under ``build/checks/levels``. Arrivals are rising, the late one with the 5%
late derate of the constraints and the early one with the early derate. The
tree holds 3,173 cells and ends on 24,504 register clock pins and 28 SRAM
clock pins, with no inverting cell. Three antenna diodes and one dummy load
of the tree builder are on it as well.

The levels at the aged slow corner are listed below, with the latest
arrival of each level at typical and fast beside it. The fan-out counts the
input pins that each cell drives (min/mean/max), and the slew is the worst
output slew of the level at the aged slow corner.

=====  =====  ================================  =====================================  =========  =======  =======  =====  =======  =======
Level  Cells  Classes                           Masters                                Fan-out    Early    Late     Slew   Late tt  Late ff
=====  =====  ================================  =====================================  =========  =======  =======  =====  =======  =======
1      1      builder 1                         clkbuf_16 1                            1/1.0/1    0.257    0.284    0.056  0.147    0.100
2      1      trunk 1                           clkbuf_16 1                            1/1.0/1    0.524    0.579    0.125  0.302    0.206
3      1      trunk 1                           clkbuf_16 1                            1/1.0/1    0.838    0.926    0.141  0.485    0.328
4      1      trunk 1                           clkbuf_16 1                            1/1.0/1    1.171    1.294    0.155  0.674    0.455
5      1      trunk 1                           clkbuf_16 1                            1/1.0/1    1.507    1.666    0.152  0.864    0.581
6      1      trunk 1                           clkbuf_16 1                            1/1.0/1    1.830    2.022    0.133  1.049    0.703
7      1      trunk 1                           clkbuf_16 1                            1/1.0/1    2.153    2.379    0.149  1.234    0.827
8      1      trunk (root) 1                    clkbuf_16 1                            2/2.0/2    2.617    2.892    0.334  1.504    1.008
9      2      builder 2                         clkbuf_16 2                            2/2.5/3    3.210    3.554    0.415  1.844    1.234
10     5      builder 5                         clkbuf_16 4, clkbuf_8 1                1/1.4/2    3.601    4.269    0.430  2.203    1.463
11     7      builder 4, gate 2, balance 1      clkbuf_16 3, clkbuf_4 1, sdlclkp_2 1,  1/1.4/2    3.954    4.864    0.353  2.499    1.650
                                                sdlclkp_4 1, clkbuf_2 1
12     10     builder 8, gate 2                 clkbuf_16 7, clkbuf_4 1, sdlclkp_4 2   1/2.4/4    4.393    5.438    0.465  2.800    1.854
13     24     builder 20, balance 4             clkbuf_16 19, clkbuf_4 1, clkbuf_2 4   1/4.2/10   4.659    6.082    0.371  3.123    2.061
14     101    builder 84, balance 16, gate 1    clkbuf_16 21, clkbuf_8 62, clkbuf_4    1/7.9/16   4.984    6.676    0.404  3.426    2.263
                                                1, clkbuf_2 16, sdlclkp_4 1
15     800    leaf 625, builder 101, balance    clkbuf_8 588, clkbuf_4 103,            1/10.2/30  5.302    7.190    0.447  3.676    2.424
              74                                clkbuf_16 35, clkbuf_2 74
16     1158   leaf 998, builder 43, balance     clkbuf_8 537, clkbuf_4 478,            1/8.7/15   5.616    7.280    0.400  3.747    2.490
              117                               clkbuf_16 26, clkbuf_2 117
17     411    leaf 366, builder 38, balance 7   clkbuf_4 338, clkbuf_16 36,            1/7.6/22   5.877    7.387    0.334  3.817    2.535
                                                clkbuf_8 30, clkbuf_2 7
18     608    leaf 587, balance 20, builder 1   clkbuf_4 584, clkbuf_8 3, clkbuf_16    1/8.5/19   6.229    7.227    0.218  3.705    2.465
                                                1, clkbuf_2 20
19     39     leaf 39                           clkbuf_4 39                            2/6.9/10   6.512    7.319    0.171  3.748    2.491
=====  =====  ================================  =====================================  =========  =======  =======  =====  =======  =======

Arrivals are in ns. Level 1 is the tree builder's own root buffer, which it
put between the ``clk`` pin and the trunk's first ``clkbuf_16`` (25.8 um and
32.7 um from the west edge). The sinks sit at depths 15 (7,003 pins), 16
(9,622), 17 (2,506), 18 (5,131) and 19 (270), so every clock pin is 15 to
19 cells from the pin.

The arrivals at the sinks are given below. The insertion delay runs from
the least early arrival to the largest late one, and the skew is the spread
of the late arrivals.

=========  ===================  ========  ==================================================
Corner     Insertion delay      Skew      Latest sink
=========  ===================  ========  ==================================================
slow       6.253 to 7.390 ns    0.478 ns  ``g_edge_mem[7].u_edge_mem.u_macro/clk1``
typical    3.204 to 3.819 ns    0.278 ns  ``g_edge_mem[7].u_edge_mem.u_macro/clk1``
fast       2.122 to 2.537 ns    0.191 ns  ``g_edge_mem[7].u_edge_mem.u_macro/clk1``
=========  ===================  ========  ==================================================

The aged slow figures lie within 0.22 ns of R09's 6.472 to 7.502 ns in the
Cavelo-SHP Integration Notes, section 5.1, which were measured on the
earlier layout of f65b8db with its 515 balance cells. The ECO stage of the
release 1.2 layout reported its own latest arrival as 7.710 ns on the
flow's extraction.

The latest path at the aged slow corner is given stage by stage below. The
wire delay is that of the net each cell drives, to the next pin on the path,
and the distance is the Manhattan distance between the two cells.

=====  =======  ========================================  =========  ======  ======  ======  ======  ======
Level  Class    Cell                                      Master     x um    Cell    Slew    Wire    Dist.
                                                                             ns      ns      ns      um
=====  =======  ========================================  =========  ======  ======  ======  ======  ======
0      port     ``clk`` (to the first cell)                                                  0.051
1      builder  ``clkbuf_0_clk``                          clkbuf_16  25.8    0.234   0.056   0.000   9.6
2      trunk    ``clk_pin_buffer``                        clkbuf_16  32.7    0.294   0.125   0.004   329.3
3      trunk    ``clk_trunk_repeater_1``                  clkbuf_16  356.5   0.343   0.141   0.005   324.2
4      trunk    ``clk_trunk_repeater_2``                  clkbuf_16  675.3   0.362   0.155   0.006   322.9
5      trunk    ``clk_trunk_repeater_3``                  clkbuf_16  995.4   0.366   0.152   0.007   320.1
6      trunk    ``clk_trunk_repeater_4``                  clkbuf_16  1312.8  0.350   0.133   0.005   326.1
7      trunk    ``clk_trunk_repeater_5``                  clkbuf_16  1639.0  0.353   0.149   0.006   321.1
8      trunk    ``clk_root_buffer``                       clkbuf_16  1960.1  0.507   0.334   0.014   493.9
9      builder  ``clkbuf_1_1__f_clk_pin_buffer_out``      clkbuf_16  2413.2  0.648   0.415   0.034   711.1
10     builder  ``clkbuf_leaf_1_clk_pin_buffer_out``      clkbuf_16  3088.9  0.501   0.165   0.004   260.5
11     balance  ``clock_balance_1_10544048``              clkbuf_2   3070.5  0.277   0.095   0.000   6.9
12     builder  ``clkbuf_3_2__f_clk_pin_buffer_out``      clkbuf_16  3074.6  0.541   0.430   0.030   680.6
13     builder  ``clkbuf_4_7_0_clk_pin_buffer_out``       clkbuf_16  3063.1  0.570   0.246   0.010   492.0
14     builder  ``clkbuf_5_18_0_clk_pin_buffer_out``      clkbuf_8   3372.9  0.603   0.399   0.007   296.0
15     balance  ``clock_balance_1_13344076``              clkbuf_2   3541.1  0.381   0.098   0.000   5.5
16     builder  ``clkbuf_7_105__f_clk_pin_buffer_out``    clkbuf_16  3546.6  0.441   0.289   0.008   274.2
17     leaf     ``clkbuf_leaf_1051_clk_pin_buffer_out``   clkbuf_4   3820.8  0.427   0.131   0.003   413.2
=====  =======  ========================================  =========  ======  ======  ======  ======  ======

The names of the trunk and tree builder's cells are given without the
number that the database appended to each. The path arrives at 7.390 ns, of which 7.197 ns is cell delay and
0.193 ns wire delay.

The balance cells only lift early branches towards the latest arrival, so
the path that sets the insertion delay is the latest one with no balance
cell above it, in ``u_label`` at x = 582 um. It arrives at 7.258 ns at the
aged slow corner (3.712 ns typical, 2.463 ns fast), and its shares are given
below. Its level 9 cell at the die centre drives 998 um back west, so a
west-side register receives the clock after the 1,950 um trunk to the centre
and 1,400 um of tree back towards the pin.

============================  =====  =========  =========  =========
Part                          Cells  Cells ns   Wires ns   Sum ns
============================  =====  =========  =========  =========
Port wire                                       0.051      0.051
Tree builder's pin buffer     1      0.234      0.000      0.234
Trunk, pin buffer to root     7      2.575      0.044      2.620
Tree builder's levels 9-15    7      3.741      0.086      3.827
Leaf                          1      0.524      0.001      0.526
Total                         16     7.075      0.183      7.258
============================  =====  =========  =========  =========

The five clock gates sit at levels 11 to 14. Their late input arrivals,
delays and the latest arrival below each are listed below (aged slow).

=============================  =========  =====  ========  ========  ========  =====
Gate                           Master     Level  Input ns  Cell ns   Latest    Sinks
=============================  =========  =====  ========  ========  ========  =====
``g_lane[1].u_gate.u_gate``    sdlclkp_2  11     3.980     0.454     7.319     2788
``g_lane[0].u_gate.u_gate``    sdlclkp_4  11     4.093     0.392     7.259     2788
``g_hull[0].u_gate.u_gate``    sdlclkp_4  12     4.811     0.395     7.204     922
``g_hull[1].u_gate.u_gate``    sdlclkp_4  12     4.481     0.473     7.322     922
``u_merge_gate.u_gate``        sdlclkp_4  14     5.486     0.396     7.249     1024
=============================  =========  =====  ========  ========  ========  =====

The leaves are the 2,615 cells that drive register or SRAM clock pins
(1,533 ``clkbuf_4``, 1,079 ``clkbuf_8`` and 3 ``clkbuf_16``). They drive
1 to 18 clock pins, 9.4 on average, against the aim of at most 24, and their
nets span 2.2 to 132.4 um of half perimeter (54.8 um on average, boxes up to
123.4 by 111.5 um) against the 60 um cluster diameter. Their output slew is
0.050 to 0.214 ns at the aged slow corner.

Where the Delay Goes
--------------------

Wires carry 0.18 ns of the 7.26 ns. The rest is 16 cell stages of 0.23 to
0.65 ns each. The trunk spends 2.62 ns on 1,950 um, because each of its
seven ``clkbuf_16`` drives only a 320 um segment (0.049 to 0.070 pF of
extracted wire, 0.35 ns a stage with 0.13 to 0.16 ns of output slew) and the
tree builder adds a buffer of its own at the pin. The tree builder's seven
levels take 3.83 ns, 0.50 to 0.65 ns each, because its ``clkbuf_16`` and
``clkbuf_8`` cells drive 300 to 1,000 um of trunk at 0.33 to 0.43 ns of slew.
It builds from the root at the die centre, so the registers of the west
half, which are the nearest to the pin, are reached through the whole trunk
and back. The leaf adds 0.38 to 0.52 ns, a clock gate 0.39 to 0.47 ns on the
gated branches, and the balance cells none at the latest pin by design
(0.13 ns between the latest balanced and the latest unbalanced sink at
sign-off's extraction).

The wire is cheap. By the technology LEF of the kit, twice-width met3 or
met4 (0.6 um) has 0.047 / 0.6 = 0.078 ohm/um, and 12.37 aF/um2 x 0.6 um plus
two edges of 41.0 aF/um gives 0.089 fF/um to ground on met3 (0.078 fF/um on
met4). With coupling, sign-off's extraction gives 0.15 to 0.22 fF/um on the
trunk segments, so about 0.19 fF/um is used below. One millimetre then has
0.5 x 78 ohm x 0.19 pF = 7 ps of Elmore delay, and the whole 4,800 um route
to the farthest clock pin 0.17 ns unbuffered. The delay is set by the number
of stages.

An aged ``clkbuf_16`` gives 0.45 ns with 0.31 ns of output slew at 0.18 pF
(0.1 ns input slew, from the aged library). That load is about 900 um of
twice-width trunk with the next cell's pin, so the 4,800 um route to the
farthest pin needs six such stages, 2.7 ns. With one clock gate (0.45 ns)
and one leaf (0.45 ns), a tree designed from the pin gives about 3.7 ns at
the aged slow corner. One or two more stages for the fan-out near the leaves
bring it to 4.1 to 4.6 ns, against the 7.26 ns built. Of the 2.7 to 3.2 ns
between the two, about 1.5 ns is the trunk's (eight cells on 1,950 um where
three of 0.45 ns would do), and the rest is the tree builder's extra levels
and its path back west from the centre.

Balance Cells
=============

The ECO stage of the release 1.2 layout put 239 balance cells into the
``clk`` tree, 134 in the first round and 105 in the second (its log:
``BALANCE round 1 ... delay cells 134``, ``BALANCE round 2 ... delay cells
105``, ``BALANCE after spread 0.347 ns latest 7.710 ns``). The count of 515
given for R09 in the Cavelo-SHP Integration Notes, section 5.1, belongs to
the earlier layout. Every cell is a ``clkbuf_2``, with 0.206 to 0.382 ns of
delay at the aged slow corner (0.299 ns mean), 0.099 to 0.179 ns at typical
and 0.064 to 0.106 ns at fast. 205 stand in front of a leaf and 34 in front
of a tree builder's cell, at levels 11 (1), 13 (4), 14 (16), 15 (74), 16
(117), 17 (7) and 18 (20). 76 are on gated branches and 163 on ungated ones.

Where they went is given below, by the unit of the sinks below each cell
("mixed" where the sinks are in more than one unit).

==================  =====  ===============  ===============  =====
Unit                Cells  x um             y um             Sinks
==================  =====  ===============  ===============  =====
``g_edge_mem[1]``   1      2806.9           1459.3           1
``g_edge_mem[4]``   1      2319.3           482.8            1
``g_edge_mem[5]``   1      2834.5           482.8            1
``g_edge_mem[6]``   1      2935.3           61.2             1
``g_edge_mem[7]``   1      3454.6           58.5             1
``g_hull[0]``       29     1485.8-2432.0    1192.7-1448.4    682
``g_hull[1]``       13     1804.1-2537.4    395.8-863.6      103
``g_lane[0]``       5      1501.9-3604.1    901.7-1054.0     2749
``g_lane[1]``       29     1488.6-3628.9    967.0-1434.8     3052
``u_boundary``      33     1395.2-3679.1    58.5-1921.7      436
``u_cdc``           5      612.3-710.7      1434.8-1502.8    29
``u_dispatch``      11     1168.9-1411.7    1059.4-1192.7    134
``u_label``         29     193.7-1417.3     618.8-1222.6     482
``u_read_fabric``   43     968.8-3868.1     58.5-1818.3      109
``u_run_in``        3      145.8-207.9      969.7-1002.3     33
mixed               34     150.9-3623.4     61.2-1807.4      3814
==================  =====  ===============  ===============  =====

The sinks column counts the clock pins below each unit's balance cells,
where a pin below two nested cells is counted twice. The per-cell list, with
level, place, delay and branch, is ``balance_cells.txt``.

Own Clock Check with the Insertion Delay
========================================

The own clock check now prints the ``clk`` insertion delay, the latest
rising arrival at any register or SRAM clock pin in func with propagated
clocks, at each corner, and fails over 5.0 ns at the aged slow corner. It
was run on the release 1.2 layout with
``make check-clocks CHECK_DEF=<release 1.2 layout>/6_final.def``.

The lines of the aged slow corner are given below. The check extracts its
own parasitics with the kit's rules, so its figures differ from those above
by a few ps. Slew and skew passed at every corner and mode that ran.

.. code-block:: text

   CLOCK clock   pins  sinks   slew_ns   ins_min   ins_max   skew_ns  status
   CLOCK clk    30883  24532    0.4631    6.2419    7.3742    0.4752  ok
   CLOCK clk insertion delay 7.3742 ns at g_edge_mem\[7\].u_edge_mem.u_macro/clk1 (FAIL over 5.0 ns)
   CLOCK pclk     293    196    0.2413    1.8013    2.0582    0.0673  ok
   CLOCK FAIL slow func
   CLOCK clk insertion delay 7.3742 ns at g_edge_mem\[7\].u_edge_mem.u_macro/clk1 (not checked, limit 5.0 ns in func at the slow corner)
   CLOCK PASS slow shift
   CLOCK clk insertion delay 3.8059 ns at g_edge_mem\[7\].u_edge_mem.u_macro/clk1 (not checked, limit 5.0 ns in func at the slow corner)
   CLOCK PASS typical func
   CLOCK PASS typical shift

The limit is not yet stated in the Cavelo-SHP Specification, section 6.1,
and is held in the check as a named setting until it is. The fast corner's
runs had not finished when this draft was written.

Not Run
=======

The designed-tree figure of 3.7 to 4.6 ns is an estimate from the library
and the extracted wire, not a built tree. The tree was not rebuilt.
