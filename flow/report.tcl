# ===========================================================================
# report.tcl : stage figures for slack, clocks and area
# ===========================================================================

# Worst slack, total negative slack and failing count of one path group.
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

# Largest slew at any pin of the clock networks, in the given scene.
proc clock_slew {scene} {
    set worst 0.0
    set where ""
    foreach entry [clock_networks {clk pclk}] {
        set name [[lindex $entry 0] getName]
        foreach pin [get_pins -of_objects [get_nets $name]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list $worst $where]
}

proc report_stage {step} {
    set prefix [string toupper [lindex [split $step -] 0]]
    puts [format "%s %-10s %-12s %-5s %-6s %10s %12s %8s" $prefix step group check corner wns_ns tns_ns failing]
    foreach group {clk pclk asynchronous} {
        foreach {delay check scene} {max setup slow min hold fast} {
            lassign [group_slack $group $delay $scene] worst total count
            puts [format "%s %-10s %-12s %-5s %-6s %10.3f %12.3f %8d" $prefix $step $group \
                $check $scene $worst $total $count]
        }
    }
    if {$::clock_tree_built} {
        foreach scene {slow fast} {
            lassign [clock_slew $scene] slew where
            puts [format "%s %-10s clock slew %s %.3f ns at %s" $prefix $step $scene $slew $where]
        }
        report_clock_skew -setup -digits 3
        report_clock_skew -hold -digits 3
        report_clock_latency -digits 3
    }
    report_design_area
}

# Extracts the routed wires with the maximum rules for the slow corner and
# the minimum rules for the fast one, as sign-off does.
proc extract_corners {name} {
    global out_dir rcx_rules_slow rcx_rules_fast
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} [list slow $rcx_rules_slow fast $rcx_rules_fast] {
        extract_parasitics -ext_model_file $rules
        write_spef $out_dir/${name}_$corner.spef
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}

# Worst setup slack at the slow corner and worst hold slack at the fast one,
# over every path group.
proc worst_slacks {} {
    set setup 1e9
    set hold  1e9
    foreach group {clk pclk asynchronous} {
        set setup [expr {min($setup, [lindex [group_slack $group max slow] 0])}]
        set hold  [expr {min($hold,  [lindex [group_slack $group min fast] 0])}]
    }
    return [list $setup $hold]
}
