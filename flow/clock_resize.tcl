# ===========================================================================
# clock_resize.tcl : clk tree cells stepped up on the routed wires
# ===========================================================================

# The tree stage sizes each clk tree cell on estimated wires, and a net
# that the router detours can end far over its limit. On the routed
# database each cell that drives clock pins of registers or macros and whose
# worst transition at the aged slow corner passes routed_leaf_slew steps up
# to the next master of its family, and a gate already at its largest master
# gets a copy that takes half of its clock pins. The gates of the RTL count
# with the tree's own cells. Returns the cells that changed.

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

# A copy of the gate takes the half of its clock pins on the far side of
# the median along the longer side of their box, and stands at their
# centre until placement legalizes it
proc resize_split {inst number} {
    set block  [ord::get_db_block]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 2} {
        return ""
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name  clk_tree_split$number
    set copy  [odb::dbInst_create $block [$inst getMaster] $name]
    set net   [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach pin [$copy getITerms] {
        if {[$pin isOutputSignal]} {
            $pin connect $net
        } else {
            set source [[$inst findITerm [[$pin getMTerm] getName]] getNet]
            if {$source ne "NULL"} {
                $pin connect $source
            }
        }
    }
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    set master [$inst getMaster]
    $copy setLocation [expr {$sum_x / [llength $moved] - [$master getWidth] / 2}] \
        [expr {$sum_y / [llength $moved] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "RESIZE %s split, %d of %d clock pins to %s" [$inst getName] [llength $moved] [llength $loads] $name]
    return $name
}

proc step_up_clock_cells {port} {
    global size_buffer_pattern size_gate_pattern size_keep_pattern routed_leaf_slew
    global size_floor_pattern size_floor_cell
    set buffers [resize_family $size_buffer_pattern]
    set gates   [resize_family $size_gate_pattern]
    set changed {}
    set split   [dict create]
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
            if {$driver eq "" || [regexp $size_keep_pattern [$driver getName]]} {
                continue
            }
            set master [[$driver getMaster] getName]
            if {![string match clk_tree_* [$driver getName]] && ![regexp {dlclkp_[0-9]+$} $master]} {
                continue
            }
            if {[regexp {dlclkp_[0-9]+$} $master]} {
                set family $gates
            } elseif {[regexp $size_floor_pattern [$driver getName]]} {
                set family [lrange $buffers [lsearch -exact $buffers $size_floor_cell] end]
            } else {
                set family $buffers
            }
            set index [lsearch -exact $family $master]
            set slew  [resize_worst_slew $net]
            if {$index < 0 || $slew <= $routed_leaf_slew} {
                continue
            }
            # A gate at its largest master shares its pins with a copy
            if {$index == [llength $family] - 1} {
                if {$family eq $gates && ![dict exists $split [$driver getName]]} {
                    set copy [resize_split $driver [dict size $split]]
                    if {$copy ne ""} {
                        dict set split [$driver getName] $copy
                        lappend changed [$driver getName] $copy
                        incr stepped
                    }
                }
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
