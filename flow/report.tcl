# ===========================================================================
# report.tcl : stage figures for slack, clocks and area
# ===========================================================================

# Path groups of the constraints: one for each clock, the reset recovery
# checks and the paths under set_max_delay
set timing_groups {clk pclk asynchronous {path delay}}

# Worst slack, total negative slack and failing count of one path group.
proc group_slack {group delay scene} {
    set worst ""
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene \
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

# Spread of the late clock arrivals over every register and macro clock pin
# of a clock at the slow corner, as the clock check measures it
proc clock_spread {clock_port} {
    set first 1e9
    set last  -1e9
    set count 0
    foreach entry [clock_networks $clock_port] {
        lassign $entry net leaf
        if {!$leaf} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|bufinv|diode)_[0-9]+$|dlclkp} $master]} {
                continue
            }
            set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            set first [expr {min($first, $arrival)}]
            set last  [expr {max($last, $arrival)}]
            incr count
        }
    }
    return [list $count $first $last [expr {$last - $first}]]
}

proc report_stage {step} {
    global timing_groups
    set prefix [string toupper [lindex [split $step -] 0]]
    puts [format "%s %-10s %-12s %-5s %-6s %10s %12s %8s" $prefix step group check corner wns_ns tns_ns failing]
    foreach group $timing_groups {
        foreach {delay check scene} {max setup slow min hold fast} {
            lassign [group_slack $group $delay $scene] worst total count
            if {$worst ne "NaN"} {
                set worst [format %.3f $worst]
            }
            puts [format "%s %-10s %-12s %-5s %-6s %10s %12.3f %8d" $prefix $step [string map {" " _} $group] \
                $check $scene $worst $total $count]
        }
    }
    if {$::clock_tree_built} {
        foreach scene {slow fast} {
            lassign [clock_slew $scene] slew where
            puts [format "%s %-10s clock slew %s %.3f ns at %s" $prefix $step $scene $slew $where]
        }
        foreach port {clk pclk} {
            lassign [clock_spread $port] count first last spread
            puts [format "%s %-10s clock spread %s %d pins %.3f to %.3f ns, %.3f ns" $prefix $step $port \
                $count $first $last $spread]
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
    global timing_groups
    set setup 1e9
    set hold  1e9
    foreach group $timing_groups {
        set group_setup [lindex [group_slack $group max slow] 0]
        set group_hold  [lindex [group_slack $group min fast] 0]
        if {$group_setup ne "NaN"} {
            set setup [expr {min($setup, $group_setup)}]
        }
        if {$group_hold ne "NaN"} {
            set hold [expr {min($hold, $group_hold)}]
        }
    }
    return [list $setup $hold]
}

# Pins and cell places of every signal net, to find the nets that a repair
# touched.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# Removes the wires of every net whose pins or cells changed since before,
# a result of net_pins, so that incremental routing takes them anew.
proc destroy_touched_wires {before} {
    set after   [net_pins]
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $after $name] && (![dict exists $before $name] ||
                [dict get $before $name] ne [dict get $after $name])} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    return $touched
}
