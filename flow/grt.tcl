# ===========================================================================
# grt.tcl : global routing, repair on routes and antenna diodes
# ===========================================================================

source flow/settings.tcl
set stage_in         4_cts.odb
set clock_tree_built 1
source flow/load.tcl
source flow/clock_nets.tcl
source flow/report.tcl
source flow/sram_drive.tcl
source flow/port_buffers.tcl

set report_dir $out_dir/reports
file mkdir $report_dir

source flow/trunk_rule.tcl

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage grt-routed

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "GRT feed buffers before SRAM drivers: [repair_sram_driver_inputs $sram_driver_input_slew $sram_feed_cell]"
puts "GRT port buffers added: [buffer_port_logic grt $port_buffer_cell]"

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
puts "GRT antenna violations left on the routes: [check_antennas -report_file $report_dir/5_1_antenna.rpt]"

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage grt

write_db $out_dir/5_1_grt.odb
