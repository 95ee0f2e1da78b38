# ===========================================================================
# place.tcl : placement, scan stitching, repair and placed timing
# ===========================================================================

source flow/settings.tcl

# ---------------------------------------------------------------------------
# Design and corners
# ---------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $out_dir/2_2_scan.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# conb_1 abutting some cells breaks npc.2, so it keeps a site free each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Placement for the scan order
# ---------------------------------------------------------------------------

global_placement -density $place_density

# The core reset synchronizer goes to the die centre before the chains are
# stitched, so that its registers join a chain there
source flow/reset_place.tcl
set reset_cells [place_core_reset $reset_offset_x $reset_offset_y]
puts [format "PLACE core reset synchronizer at the die centre  %d cells" [llength $reset_cells]]
source flow/stitch.tcl

# ---------------------------------------------------------------------------
# SRAM capture registers
# ---------------------------------------------------------------------------

# Each read capture register stands beside the macro pin that feeds it and is
# fixed there, so that timing-driven placement cannot pull it toward the
# lanes. The captured data crosses the outline in the following cycle.
source flow/capture.tcl
set captures [place_capture_registers $capture_offset]

# ---------------------------------------------------------------------------
# SRAM input drivers
# ---------------------------------------------------------------------------

# Every SRAM input pin gets a buffer of its own on the nearest free site,
# fixed there before the capture registers and the logic are legalised
# around it, and kept from repair, so that the pin's slew is the buffer's
# into a short wire. Repair buffers go in front of it.
source flow/sram_drive.tcl
place_sram_drivers $sram_driver_cell
detailed_placement
foreach register [concat $captures $reset_cells] {
    $register setPlacementStatus FIRM
}
puts [format "PLACE capture registers fixed beside their macros  %d" [llength $captures]]
report_sram_drivers PLACE $sram_driver_cell $sram_driver_reach

# ---------------------------------------------------------------------------
# Slack by path group
# ---------------------------------------------------------------------------

proc group_slack {group delay scene} {
    set worst ""
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_group $group -path_delay $delay -scenes $scene \
                     -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack >= 0} {
            break
        }
        set total [expr {$total + $slack}]
        incr count
    }
    if {$worst eq ""} {
        set worst NaN
    }
    return [list $worst $total $count]
}

proc report_groups {step} {
    puts [format "PLACE %-8s %-12s %-5s %-6s %10s %12s %8s" step group check corner wns_ns tns_ns failing]
    foreach group {clk pclk asynchronous} {
        foreach {delay check scene} {max setup slow min hold fast} {
            lassign [group_slack $group $delay $scene] worst total count
            puts [format "PLACE %-8s %-12s %-5s %-6s %10.3f %12.3f %8d" $step $group \
                $check $scene $worst $total $count]
        }
    }
}

# ---------------------------------------------------------------------------
# Timing-driven placement and repair
# ---------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Sign-off wants a buffer between every switching port and its logic, and
# synthesis left 38 ports without one.
buffer_ports -inputs -outputs

# Repair may not take those buffers out again: at placement of the first
# release 1.4 layout, setup repair moved the reset synchronizers' AND gate
# onto the rst_n port's net and replaced its buffer, and the sign-off's
# port-buffer check failed. A port net that connects one buffer alone is
# kept from repair, so that no logic joins it and the buffer stays, while
# repair may still resize the buffer: with the buffers kept from resizing
# too, the end-word gate's arc from run_valid to run_ready missed setup by
# 0.22 ns at aged slow.
set kept_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    $net setDoNotTouch 1
    incr kept_ports
}
puts "PLACE port nets kept from repair  $kept_ports"

# A tie net carries no timing, so repair never sees its slew. One tie-low
# net that spanned 700 um through two buffers reached 1.04 ns at sign-off,
# so every load gets its own tie cell beside it.
repair_tie_fanout

# scan_en is held by case analysis in func mode, so its buffer tree needs
# -case_ports.
repair_design -case_ports -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
report_groups repaired

repair_timing -setup
puts "PLACE feed buffers before SRAM drivers: [repair_sram_driver_inputs $sram_driver_input_slew $sram_feed_cell]"
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_groups placed

write_db  $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $out_dir/3_place.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report_dir $out_dir/reports
file mkdir $report_dir

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $report_dir/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
report_design_area
check_routability -report_file $report_dir/3_place_congestion.rpt
