# ===========================================================================
# clock_resize.tcl : clk tree cells stepped up on the routed wires
# ===========================================================================

# The tree stage sizes each clk tree cell on estimated wires, and a net
# that the router detours can end far over its limit. On the routed
# database each cell that drives clock pins of registers or macros and whose
# worst transition at the aged slow corner passes routed_leaf_slew steps up
# to the next master of its family. Returns the cells that changed.

proc resize_family {pattern} {
    set found [dict create]
    foreach cell [get_lib_cells -quiet */$pattern] {
        set master [[ord::get_db] findMaster [get_name $cell]]
        if {$master ne "NULL"} {
            dict set found [get_name $cell] [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    set names {}
    foreach {name area} [lsort -stride 2 -index 1 -integer [dict get $found]] {
        lappend names $name
    }
    return $names
}

proc resize_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc step_up_clock_cells {port} {
    global size_buffer_pattern size_gate_pattern size_keep_pattern routed_leaf_slew
    global size_floor_pattern size_floor_cell
    set buffers [resize_family $size_buffer_pattern]
    set gates   [resize_family $size_gate_pattern]
    set changed {}
    foreach pass {1 2} {
        set stepped 0
        foreach entry [clock_networks $port] {
            lassign $entry net leaf
            if {!$leaf} {
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match clk_tree_* [$driver getName]] ||
                [regexp $size_keep_pattern [$driver getName]]} {
                continue
            }
            set master [[$driver getMaster] getName]
            if {[regexp {dlclkp_[0-9]+$} $master]} {
                set family $gates
            } elseif {[regexp $size_floor_pattern [$driver getName]]} {
                set family [lrange $buffers [lsearch -exact $buffers $size_floor_cell] end]
            } else {
                set family $buffers
            }
            set index [lsearch -exact $family $master]
            set slew  [resize_worst_slew $net]
            if {$index < 0 || $index == [llength $family] - 1 || $slew <= $routed_leaf_slew} {
                continue
            }
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */[lindex $family [expr {$index + 1}]]] 0]
            puts [format "RESIZE %s %s to %s, %.3f ns over %.2f ns, now %.3f ns" [$driver getName] $master \
                [lindex $family [expr {$index + 1}]] $slew $routed_leaf_slew [resize_worst_slew $net]]
            lappend changed [$driver getName]
            incr stepped
        }
        if {$stepped == 0} {
            break
        }
    }
    return [lsort -unique $changed]
}

# Removes the wires of every net of the given cells, whose pins changed
# with their master
proc destroy_cell_wires {names} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}
