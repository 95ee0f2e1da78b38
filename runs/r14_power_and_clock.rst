.. ===========================================================================
.. r14_power_and_clock.rst : power split and register bank loads of 1.2
.. ===========================================================================

========================================
R14 Power by Group and Register Banks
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
