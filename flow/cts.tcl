# ===========================================================================
# cts.tcl : clock trunk, trees, SRAM leaves and timing repair
# ===========================================================================

source flow/settings.tcl
set stage_in         3_place.odb
set clock_tree_built 0
source flow/load.tcl
source flow/clock_nets.tcl
source flow/report.tcl
source flow/sram_drive.tcl
source flow/port_buffers.tcl

# ---------------------------------------------------------------------------
# Entry from the clk pin to the die centre
# ---------------------------------------------------------------------------

# The pin sits on the south edge in the macro channel nearest the centre. A
# clkbuf_16 just inside the core takes the port, and repeaters split the way
# to the centre into equal segments of at most trunk_segment um; the last
# segment ends at the first cells of the H-tree.
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core     [$block getCoreArea]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y    [expr {[$core yMin] / double($dbu) + $trunk_pin_offset}]
set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set length   [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set segments [expr {int(ceil($length / $trunk_segment))}]
set places   [list clk_pin_buffer $pin_x $pin_y]
for {set step 1} {$step < $segments} {incr step} {
    set share [expr {double($step) / $segments}]
    lappend places clk_trunk_repeater_$step [expr {$pin_x + $share * ($centre_x - $pin_x)}] \
        [expr {$pin_y + $share * ($centre_y - $pin_y)}]
}

set trunk {}
set net [get_nets -of_objects [get_ports clk]]
foreach {name x y} $places {
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -location [list $x $y] \
        -buffer_name $name -net_name ${name}_out]
    lappend trunk $buffer
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set_dont_touch $trunk
set root_net [get_full_name $net]

# ---------------------------------------------------------------------------
# H-tree and local trees of clk, tree of pclk
# ---------------------------------------------------------------------------

source flow/clock_tree.tcl
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
source flow/clock_size.tcl
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -root_buf $trunk_cell -buf_list $clock_buffers -clk_nets $tree_build_nets \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $pclk_buffer_distance -apply_ndr none {*}[setting CTS_ARGS ""]

# ---------------------------------------------------------------------------
# Small clocks
# ---------------------------------------------------------------------------

# The tree builder may leave a clock of ten registers or fewer without a
# tree, so a leaf driven straight by a port or a clock gate gets a buffer.
foreach entry [clock_networks {clk pclk}] {
    lassign $entry net leaf
    if {!$leaf} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
            if {[lsearch -exact $tree_cells [[$iterm getInst] getName]] >= 0} {
                set driver tree
            }
        }
    }
    if {$driver eq "tree"} {
        continue
    }
    if {$driver eq "" || [regexp {dlclkp} [$driver getName]]} {
        set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        insert_buffer -buffer_cell $small_clock_cell -net [get_nets [$net getName]] \
            -buffer_name ${name}_leaf -net_name ${name}_leaf
        puts "CTS leaf buffer on [$net getName]"
    }
}

# ---------------------------------------------------------------------------
# Timing repair behind the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
report_stage cts-tree
# ---------------------------------------------------------------------------
# Early branches
# ---------------------------------------------------------------------------

# A group of clock pins that arrives early gets a delay buffer of its own in
# front of it, stepped up a cell at a time until its earliest pin is within
# the aim of its reference. Each entry is {load_pins measured_pins
# reference_pins}, and a reference of "" stands for all measured pins.
set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
                 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set delay_count 0

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

proc earliest_arrival {pins} {
    set earliest 1e9
    foreach pin $pins {
        set earliest [expr {min($earliest, [arrival $pin])}]
    }
    return $earliest
}

proc delay_early_groups {prefix entries aim} {
    global delay_cells delay_count
    set everyone {}
    foreach entry $entries {
        lappend everyone {*}[lindex $entry 1]
    }
    estimate_parasitics -placement
    set buffers {}
    set common [mean_arrival $everyone]
    foreach entry $entries {
        lassign $entry loads measured reference
        set target [expr {$reference eq "" ? $common : [mean_arrival $reference]}]
        if {[earliest_arrival $measured] < $target - $aim} {
            set name ${prefix}_$delay_count
            incr delay_count
            set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $loads] \
                -buffer_name $name -net_name $name]
            lappend buffers [list $buffer 0 $measured $reference]
        }
    }
    foreach step {1 2 3} {
        if {[llength $buffers] == 0} {
            break
        }
        estimate_parasitics -placement
        set common  [mean_arrival $everyone]
        set stepped {}
        foreach entry $buffers {
            lassign $entry buffer level measured reference
            set target [expr {$reference eq "" ? $common : [mean_arrival $reference]}]
            if {[earliest_arrival $measured] < $target - $aim && $level < [llength $delay_cells] - 1} {
                incr level
                replace_cell $buffer [lindex $delay_cells $level]
            }
            lappend stepped [list $buffer $level $measured $reference]
        }
        set buffers $stepped
    }
    set instances {}
    foreach entry $buffers {
        lappend instances [lindex $entry 0]
    }
    if {[llength $instances] > 0} {
        set_dont_touch $instances
    }
    return [llength $instances]
}

proc offset_summary {pins} {
    set mean   [mean_arrival $pins]
    set spread 0.0
    foreach pin $pins {
        set spread [expr {max($spread, abs([arrival $pin] - $mean))}]
    }
    return [format "mean arrival %.3f ns  largest offset %.3f ns" $mean $spread]
}

# Registers on port paths against their common mean, since port budgets
# count from it. The desc_out registers sat 0.6 ns ahead of it.
proc port_clock_pins {} {
    set static {clk pclk rst_n presetn scan_en test_mode}
    set inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $static [get_full_name $port]] < 0} {
            lappend inputs $port
        }
    }
    set clock_leaves [dict create]
    foreach entry [clock_networks clk] {
        lassign $entry net leaf
        if {$leaf} {
            dict set clock_leaves [$net getName] 1
        }
    }
    set pins [dict create]
    set ends [concat [get_fanout -from $inputs -endpoints_only] \
                     [get_fanin -to [all_outputs] -startpoints_only]]
    foreach pin $ends {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq "" ||
            [regexp {dlclkp} [get_property $cell ref_name]]} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $clock_pin]
        if {$net ne "" && [dict exists $clock_leaves [get_full_name $net]]} {
            dict set pins [get_full_name $clock_pin] [get_full_name $net]
        }
    }
    return $pins
}

set port_pins [port_clock_pins]
estimate_parasitics -placement
set before [offset_summary [dict keys $port_pins]]
set groups [dict create]
dict for {pin net} $port_pins {
    dict lappend groups $net $pin
}
set entries {}
dict for {net pins} $groups {
    lappend entries [list $pins $pins ""]
}
set added [delay_early_groups port_delay $entries 0.25]
puts "CTS port registers [dict size $port_pins]  before: $before"
puts "CTS port registers after $added delay buffers: [offset_summary [dict keys $port_pins]]"

# The rule comes last, so that nets above the delay buffers get it too
source flow/trunk_rule.tcl

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "CTS feed buffers before SRAM drivers: [repair_sram_driver_inputs $sram_driver_input_slew $sram_feed_cell]"
puts "CTS port buffers added: [buffer_port_logic cts $port_buffer_cell]"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage cts

write_db $out_dir/4_cts.odb
