# ===========================================================================
# route.tcl : detailed routing and routed timing
# ===========================================================================

source flow/settings.tcl
set stage_in         5_1_grt.odb
set clock_tree_built 1
source flow/load.tcl
source flow/clock_nets.tcl
source flow/report.tcl

set report_dir $out_dir/reports
file mkdir $report_dir

source flow/trunk_rule.tcl

set route_args [list -output_drc $report_dir/5_2_route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    {*}[setting DETAILED_ROUTE_ARGS ""]]
detailed_route {*}$route_args
puts "ROUTE trunk faults left: [repair_trunk_spacing $route_args]"
puts "ROUTE antenna violations: [check_antennas -report_file $report_dir/5_2_antenna.rpt]"
write_db $out_dir/5_2_route.odb

extract_corners 5_2_route
report_stage route
