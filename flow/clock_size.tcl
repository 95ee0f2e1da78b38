# ===========================================================================
# clock_size.tcl : each clk tree cell sized to its load
# ===========================================================================

# Sourced by cts.tcl once the clk tree of clock_tree.tcl is placed and
# legalized, with clocks propagated and placement parasitics estimated.
# Every tree cell but the entry cells takes the smallest master of its family
# (clock buffers, or clock gates for the gates and their copies) whose worst
# transition at the aged slow corner, at its output and at every pin that it
# drives, is within the limit of its net: size_leaf_slew where the net
# reaches clock pins of registers or macros, size_tree_slew where it reaches
# only other tree cells (specification, section 6.1). Cells are sized from
# the bottom of the tree up, so that each cell sees the input capacitance of
# the sized cells below it. A second pass steps up any cell that a smaller
# cell above it pushed over its limit.

# The masters of a family, found by query and sorted by area
proc size_family {pattern} {
    set found [dict create]
    foreach cell [get_lib_cells -quiet */$pattern] {
        set name [get_name $cell]
        if {[dict exists $found $name]} {
            continue
        }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            continue
        }
        dict set found $name [expr {[$master getWidth] * [$master getHeight]}]
    }
    set names [lsort -stride 2 -index 1 -integer [dict get $found]]
    set result {}
    foreach {name area} $names {
        lappend result $name
    }
    if {[llength $result] == 0} {
        error "SIZE no master matches $pattern"
    }
    return $result
}

set size_buffers [size_family $size_buffer_pattern]
set size_gates   [size_family $size_gate_pattern]
puts "SIZE buffers by area: $size_buffers"
puts "SIZE gates by area: $size_gates"

proc size_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The cells to size, with their loads: which tree cells they drive, and
# whether they drive any other clock pin
set size_cells [dict create]
foreach name $tree_cells {
    if {[regexp $size_keep_pattern $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    dict set size_cells $name 1
}
set size_children [dict create]
set size_leaf     [dict create]
dict for {name one} $size_cells {
    set inst [$block findInst $name]
    set net  [[size_output_iterm $inst] getNet]
    set children {}
    set leaf 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [[$iterm getInst] getName]
            if {[dict exists $size_cells $load]} {
                lappend children $load
            } elseif {![regexp {__diode_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
    }
    dict set size_children $name $children
    dict set size_leaf $name $leaf
}

# Height above the sinks: 0 for a cell that drives no tree cell
proc size_height {name} {
    global size_children size_height_of
    if {[info exists size_height_of($name)]} {
        return $size_height_of($name)
    }
    set height 0
    foreach child [dict get $size_children $name] {
        set height [expr {max($height, [size_height $child] + 1)}]
    }
    set size_height_of($name) $height
    return $height
}
set size_order {}
dict for {name one} $size_cells {
    lappend size_order [list $name [size_height $name]]
}
set size_order [lsort -integer -index 1 $size_order]

# Worst transition at the output of a cell and at the pins of its net
proc size_worst_slew {inst} {
    set out  [size_output_iterm $inst]
    set name [$inst getName]/[[$out getMTerm] getName]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# The H-tree cells and taps sit at the end of the longest nets, whose wire
# needs the input gate area of a larger cell for the antenna rule, so their
# family starts at size_floor_cell
proc size_family_of {inst} {
    global size_buffers size_gates size_floor_pattern size_floor_cell
    if {[regexp {dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
        return $size_gates
    }
    if {[regexp $size_floor_pattern [$inst getName]]} {
        return [lrange $size_buffers [lsearch -exact $size_buffers $size_floor_cell] end]
    }
    return $size_buffers
}

proc size_limit {name} {
    global size_leaf size_leaf_slew size_tree_slew
    return [expr {[dict get $size_leaf $name] ? $size_leaf_slew : $size_tree_slew}]
}

unset_dont_touch [get_cells [dict keys $size_cells]]
set size_counts [dict create]
foreach entry $size_order {
    lassign $entry name height
    set inst   [$block findInst $name]
    set family [size_family_of $inst]
    set limit  [size_limit $name]
    set chosen [lindex $family end]
    foreach master $family {
        if {[[$inst getMaster] getName] ne $master} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
        if {[size_worst_slew $inst] <= $limit} {
            set chosen $master
            break
        }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$chosen] 0]
    }
    dict incr size_counts "$height $chosen"
}

# Cells pushed over their limit by the smaller input slew of a cell above
set size_stepped 0
foreach pass {1 2 3} {
    set stepped 0
    foreach entry $size_order {
        set name   [lindex $entry 0]
        set inst   [$block findInst $name]
        set family [size_family_of $inst]
        set index  [lsearch -exact $family [[$inst getMaster] getName]]
        if {$index < [llength $family] - 1 && [size_worst_slew $inst] > [size_limit $name]} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $family [expr {$index + 1}]]] 0]
            incr stepped
        }
    }
    incr size_stepped $stepped
    if {$stepped == 0} {
        break
    }
}
# Stages slower than most of their level
# The latest arrivals and the spread come from the slowest stages of each
# level, so a cell whose delay to the farthest pin it drives exceeds the
# size_delay_share quantile of its level and family steps up, and its
# level then arrives more evenly without balance cells behind it.
proc size_stage_delay {inst} {
    global block
    set input  [tree_input_iterm $inst]
    set before [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]
    set out    [size_output_iterm $inst]
    set latest $before
    foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {$arrival ne "" && $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    return [expr {$latest - $before}]
}

proc size_group {name height} {
    global block
    return "$height [expr {[regexp {dlclkp} [[[$block findInst $name] getMaster] getName]] ? {gate} : {buffer}}]"
}

set size_caps [dict create]
foreach entry $size_order {
    lassign $entry name height
    dict lappend size_caps [size_group $name $height] [size_stage_delay [$block findInst $name]]
}
dict for {group delays} $size_caps {
    set delays [lsort -real $delays]
    set cap    [lindex $delays [expr {min([llength $delays] - 1, int([llength $delays] * $size_delay_share))}]]
    dict set size_caps $group $cap
    puts [format "SIZE stage delay %-10s %5d cells  median %.3f ns  cap %.3f ns  largest %.3f ns" $group \
        [llength $delays] [lindex $delays [expr {[llength $delays] / 2}]] $cap [lindex $delays end]]
}
set size_delay_stepped 0
foreach pass {1 2 3} {
    set stepped 0
    foreach entry $size_order {
        lassign $entry name height
        set inst   [$block findInst $name]
        set family [size_family_of $inst]
        set index  [lsearch -exact $family [[$inst getMaster] getName]]
        if {$index < [llength $family] - 1 &&
            [size_stage_delay $inst] > [dict get $size_caps [size_group $name $height]]} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $family [expr {$index + 1}]]] 0]
            incr stepped
        }
    }
    incr size_delay_stepped $stepped
    if {$stepped == 0} {
        break
    }
}
puts "SIZE stepped up for stage delay: $size_delay_stepped"
set_dont_touch [get_cells [dict keys $size_cells]]

set size_final [dict create]
foreach entry $size_order {
    lassign $entry name height
    dict incr size_final "$height [[[$block findInst $name] getMaster] getName]"
}
foreach key [lsort [dict keys $size_final]] {
    lassign $key height master
    puts [format "SIZE height %d %-28s %5d cells" $height $master [dict get $size_final $key]]
}
set size_over 0
foreach entry $size_order {
    set name [lindex $entry 0]
    if {[size_worst_slew [$block findInst $name]] > [size_limit $name]} {
        incr size_over
    }
}
puts "SIZE cells sized [llength $size_order], stepped up after the first pass $size_stepped, over their limit at the largest size $size_over"
