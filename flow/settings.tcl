# ===========================================================================
# settings.tcl : floorplan, grid, scan and placement settings
# ===========================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ---------------------------------------------------------------------------
# Inputs and outputs
# ---------------------------------------------------------------------------

set design                 shp
set platform_dir           $::env(FLOW_HOME)/platforms/sky130hd
set netlist                [setting PNR_NETLIST build/synth/shp.v]
set sdc_func               [setting PNR_SDC constraints/func.sdc]
set lib_dir                [setting PNR_LIB_DIR build/lib]
set out_dir                [setting PNR_OUT build/pnr]

set tech_lef               $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef               $platform_dir/lef/sky130_fd_sc_hd_merged.lef
# Run-time copies of the SRAM views, with antenna gate areas on their inputs
set sram_lefs              [lsort [glob $lib_dir/sky130_sram_*kbyte_1rw1r_*.lef]]

set slow_lib               $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
set fast_lib               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_libs              [lsort [glob -nocomplain $lib_dir/sky130_sram_*.lib]]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set utilization            0.56
set utilization_tolerance  0.04
set aspect                 2.0
set site                   unithd
set row_height             2.72
set site_width             0.46
set die_margin_x           20.24
set die_margin_y           21.76
set mfg_grid               0.005

# Macro rows
set macro_spacing          60.0

# Rows left between the core's west and east edges and the macros beside
# them, for the drivers of the SRAM pins on those sides (44 sites, over the
# 14 um under which a row gets no tap cells)
set side_channel           20.24

# The rows start 50 um east of 760 um, which widens the corridor between the
# line memory and H0 from 77 to 107 um. At 77 um it was the worst spot of the
# placed routing estimate (139% of easy capacity).
set row_start_x            810.0
set edge_channel           40.0
set min_row_width          14.0

# SRAM rows routed better with the top edge 0.8 to 1.5 um above a multiple
# of 6.9 um, so every macro is nudged into that window.
set sram_step              6.9
set sram_top_low           0.8
set sram_top_high          1.5

# West zone: line memory above, record memory below, run pins between
set west_gap               140.0

# Soft blockages reach this far past each channel mouth
set mouth_depth            20.0

# Band above the line memory that stays open for the logic at its port 0 pins
set port_band              40.0

# Rounds of trunk repair after the ECO's routing. Each round routes the
# faulty trunk nets again with the faults' spots closed; on the release 1.2
# layout three rounds went from 15 faults to 3, 3 and 1, each round at other
# spots, so the loop may take up to six.
set trunk_repair_rounds    6

# Macro names by master and by instance, hull and edge index from the name
set master_line            sky130_sram_2kbyte_1rw1r_32x512_8
set master_record          sky130_sram_1kbyte_1rw1r_32x256_8
set master_bank            sky130_sram_1kbyte_1rw1r_8x1024_8
set hull_pattern           {hull[^0-9]*([0-9]+)}
set edge_pattern           {edge[^0-9]*([0-9]+)}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layer_h            met3
set pin_layer_v            met2
set pin_pitch_h            2.72
set pin_pitch_v            1.84
set apb_pin_start          120.0
set scan_pin_start         120.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width             0.48
set met4_width             1.6
set met4_pitch             54.28
set met4_offset            13.57
set met5_width             3.2
set met5_pitch             90.0
set met5_offset            22.5
set macro_halo             2.0
set supply_pin_length      6.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set signal_layers          met1-met4
set clock_layers           met3-met4

# ---------------------------------------------------------------------------
# Taps and scan
# ---------------------------------------------------------------------------

set tap_cell               sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance           14
set scan_chains            16
set sync_first_stage       {_sync\.stage1($|[^0-9A-Za-z_])}
set scan_band              30.0
set scan_enable_fanout     32

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density          0.60
# Probe cells carry their supply on met5, which the grid does not reach in the
# rows: a repair buffer of the kind (probec_p_8) was left cut off from VDD
# and VSS
set dont_use               {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# Gap between an SRAM edge and the row of its capture registers, in um
set capture_offset         4.0

# SRAM input drivers (specification, section 5): cell, the distance beyond
# which a driver is reported (um), and the largest slew at a driver's input
# (ns) with the buffer put before one that is over it
set sram_driver_cell       sky130_fd_sc_hd__buf_12
set sram_driver_reach      20.0
set sram_driver_input_slew 0.20
set sram_feed_cell         sky130_fd_sc_hd__buf_4

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set trunk_cell             sky130_fd_sc_hd__clkbuf_16
set trunk_pin_offset       8.0
set trunk_segment          1100.0
set trunk_ndr              clock_trunk

# Core reset synchronizer, east and south of the die centre (um), off the
# tree's root cells there
set reset_offset_x         40.0
set reset_offset_y         -20.0

# H-tree, taps and local trees of clk (specification, section 6.1)
set tree_cell              sky130_fd_sc_hd__clkbuf_16
set tree_tap_cell          sky130_fd_sc_hd__clkbuf_16
set tree_segment           1000.0
# A cell of its own for every branch of a fork (1), or one cell for two short
# branches (0); see run record R16
set tree_split_forks       1
# The last cell of each H-tree branch is the tap of its region (1), or the
# branch ends on a tap cell of its own at the region's centre (0)
set tree_tap_at_node       1
set tree_axes              {x x x y x y x}
set tree_band_share        0.05
set leaf_cell              sky130_fd_sc_hd__clkbuf_16
set gate_cell              sky130_fd_sc_hd__sdlclkp_4
set leaf_size              24
set leaf_load              0.08
set leaf_span              1000.0
set mid_fanout             8
set mid_load               0.14
set gate_fanout            4
set gate_load              0.05
set gate_leaf_pins         24
set gate_leaf_load         0.05
set tree_wire_cap          0.00018
set upper_fanout           8
set upper_load             0.16
set tap_fanout             8
set tap_load               0.20
set tap_copies             4
# Sizing of the clk tree cells to their loads (specification, section 6.1):
# the families by query, the cells kept at their size, and the worst
# transition at the aged slow corner on a net that reaches clock pins and on
# one that reaches only tree cells
set size_buffer_pattern    sky130_fd_sc_hd__clkbuf_*
set size_gate_pattern      sky130_fd_sc_hd__sdlclkp_*
set size_keep_pattern      {^clk_(pin_buffer|trunk_repeater)}
set size_leaf_slew         0.21
set size_tree_slew         0.28
set size_floor_pattern     {^clk_tree_[0-9q]+_(w_[0-9]+|tap)$}
set size_floor_cell        sky130_fd_sc_hd__clkbuf_8
set size_delay_share       0.90
# Worst transition at the aged slow corner on a routed net to clock pins,
# over which its tree cell steps up at the ECO stage. At 0.25 ns the pins
# stay under the aim of 145 ps at typical: the worst routed net of the first
# release 1.6 layout gave 0.361 ns there and 0.193 ns at typical.
set routed_leaf_slew       0.25
set clock_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size       24
set cts_cluster_diameter   60
# Longest wire between two pclk tree cells, in um
set pclk_buffer_distance   400

# Buffer for a clock that the tree builder leaves without a tree
set small_clock_cell       sky130_fd_sc_hd__clkbuf_4

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set setup_margin           0.05
# Buffer between an input port and logic that repair joined to its net
set port_buffer_cell       sky130_fd_sc_hd__buf_4
# Percent of each slew limit kept in hand, since a data pin ended 9 ps over
set slew_margin            5
set hold_margin            0.10

# Margins of a repair on the routed database, where wires are extracted
set eco_setup_margin       0.05
set eco_hold_margin        0.05

# Window under the latest clock arrival that the routed tree is balanced into
set balance_window         0.45

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Global routing keeps part of each layer free for detailed routing, most on
# met1 and met2 where the pins crowd.
set route_adjustments      {met1 0.45 met2 0.35 met3 0.15 met4 0.10}
set diode_cell             sky130_fd_sc_hd__diode_2
set antenna_margin         30
set route_bottom_layer     met1
set route_top_layer        met4

# Extraction rules of the kit: maximum RC for the slow corner, minimum for the fast
set rcx_dir                $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules_slow         $rcx_dir/rules.openrcx.sky130A.max.calibre
set rcx_rules_fast         $rcx_dir/rules.openrcx.sky130A.min.calibre

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

set fill_cells             {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                            sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                            sky130_fd_sc_hd__fill_1}
