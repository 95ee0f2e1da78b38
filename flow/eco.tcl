# ===========================================================================
# eco.tcl : repair and incremental routing on the routed database
# ===========================================================================

source flow/settings.tcl
set stage_in         5_2_route.odb
set clock_tree_built 1
source flow/load.tcl
source flow/clock_nets.tcl
source flow/report.tcl
source flow/sram_drive.tcl
source flow/port_buffers.tcl

set report_dir $out_dir/reports
file mkdir $report_dir

source flow/trunk_rule.tcl

proc drc_count {file} {
    drt::check_drc -output_file $file
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# ---------------------------------------------------------------------------
# What is left to fix
# ---------------------------------------------------------------------------

extract_corners 5_3_eco_in

# ---------------------------------------------------------------------------
# Clock tree balance on the routed wires
# ---------------------------------------------------------------------------

source flow/clock_balance.tcl
source flow/clock_resize.tcl

# The tree's own cells are kept from resizing until now; the balance puts
# delay cells in front of them
foreach entry [clock_networks clk] {
    foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            unset_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# Tree cells over their limit on the routed wires, before the balance
set before  [net_pins]
global_route -start_incremental
set resized [step_up_clock_cells clk]
detailed_placement
set rerouted [expr {[destroy_cell_wires $resized] + [destroy_touched_wires $before]}]
puts "ECO clock tree cells stepped up: [llength $resized], nets rerouted: $rerouted"
global_route -end_incremental
if {[llength $resized] > 0} {
    detailed_route -output_drc $report_dir/5_3_eco_resize_drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        {*}[setting DETAILED_ROUTE_ARGS ""]
    extract_corners 5_3_eco_in
}
set clock_root [root_instance clk_pin_buffer]
foreach round {1 2} {
    set before [net_pins]
    global_route -start_incremental
    set added [balance_round $clock_root $balance_window $round]
    detailed_placement
    puts "ECO nets rerouted for the clock balance: [destroy_touched_wires $before]"
    global_route -end_incremental
    if {$added == 0} {
        break
    }
    detailed_route -output_drc $report_dir/5_3_eco_balance_drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        {*}[setting DETAILED_ROUTE_ARGS ""]
    extract_corners 5_3_eco_in
}
read_tree $clock_root
puts [format "BALANCE after  spread %.3f ns  latest %.3f ns" \
    [expr {$branch_high($clock_root) - $branch_low($clock_root)}] $branch_high($clock_root)]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

lassign [worst_slacks] setup hold
set markers [drc_count $report_dir/5_3_eco_in_drc.rpt]
puts [format "ECO before  setup %.3f ns  hold %.3f ns  router violations %d" $setup $hold $markers]

# ---------------------------------------------------------------------------
# Repair and incremental routing
# ---------------------------------------------------------------------------

# Every run repairs slew on the extracted wires, and hold up to the margin.
# Fill cells take about 0.03 ns from the routed setup slack, so setup is
# also repaired where the slack is under the margin.
set before [net_pins]
global_route -start_incremental
repair_design -slew_margin $slew_margin
if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
puts "ECO feed buffers before SRAM drivers: [repair_sram_driver_inputs $sram_driver_input_slew $sram_feed_cell]"
puts "ECO port buffers added: [buffer_port_logic eco $port_buffer_cell]"
detailed_placement

puts "ECO nets rerouted: [destroy_touched_wires $before]"
global_route -end_incremental

set route_args [list -output_drc $report_dir/5_3_eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    {*}[setting DETAILED_ROUTE_ARGS ""]]
detailed_route {*}$route_args
puts "ECO trunk faults left: [repair_trunk_spacing $route_args]"
check_placement -verbose
global_connect
extract_corners 5_3_eco
lassign [worst_slacks] setup hold
puts [format "ECO after   setup %.3f ns  hold %.3f ns" $setup $hold]
report_stage eco

write_db $out_dir/5_3_eco.odb
