# ===========================================================================
# clock_balance.tcl : routed clock tree balanced with delay cells
# ===========================================================================

# Sourced by the ECO stage with the routed database loaded and both corners
# extracted. Routing adds 0.1 to 0.5 ns to the tree's placed latencies at the
# slow corner, unevenly, so the tree is balanced again on the routed wires.
# Each branch whose registers all arrive early gets one delay cell in front
# of it, chosen so that none of them passes the latest arrival.

proc is_tree_cell {master pin} {
    if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s)\w*_[0-9]+$} $master]} {
        return [expr {$pin eq "A"}]
    }
    if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
        return [expr {$pin eq "CLK"}]
    }
    return 0
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Fills the arrays children, sinks, low and high for the node that drives net
proc read_branch {node net} {
    upvar #0 branch_children children branch_sinks sinks branch_low low branch_high high
    set children($node) {}
    set sinks($node)    {}
    set low($node)      1e9
    set high($node)     -1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        # An antenna diode on a clock net is no clock sink
        if {[regexp {__diode_[0-9]+$} $master]} {
            continue
        }
        if {[is_tree_cell $master $pin]} {
            # A dummy load that the tree builder added drives nothing and
            # holds no register
            set child_net [tree_output $inst]
            if {$child_net eq "NULL"} {
                continue
            }
            set child [$inst getName]
            lappend children($node) $child
            read_branch $child $child_net
            set low($node)  [expr {min($low($node), $low($child))}]
            set high($node) [expr {max($high($node), $high($child))}]
        } else {
            set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
            lappend sinks($node) $arrival
            set low($node)  [expr {min($low($node), $arrival)}]
            set high($node) [expr {max($high($node), $arrival)}]
        }
    }
}

# The root buffer's name carries a number that insert_buffer appended
proc root_instance {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no instance named $prefix"
}

proc read_tree {root} {
    global branch_children branch_sinks branch_low branch_high
    array unset branch_children
    array unset branch_sinks
    array unset branch_low
    array unset branch_high
    set block [ord::get_db_block]
    read_branch $root [tree_output [$block findInst $root]]
}

# Delay cells from the least delay up, with their slow-corner delays in ns
# into one cell input, from the aged library
set balance_cells {
    sky130_fd_sc_hd__clkbuf_2        0.29
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.48
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.61
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.04
}

# Picks the cell whose delay brings the earliest register into the window
# and leaves room under the latest arrival, else the longest that fits.
proc pick_delay {need room} {
    global balance_cells
    set fitting ""
    foreach {cell delay} $balance_cells {
        if {$delay > $room} {
            break
        }
        set fitting [list $cell $delay]
        if {$delay >= $need} {
            return $fitting
        }
    }
    return $fitting
}

# Whether a cell is the only load of the net at its clock input, antenna
# diodes aside
proc balance_sole_load {node} {
    set pin  [expr {[regexp {dlclkp} [get_property [get_cells $node] ref_name]] ? "CLK" : "A"}]
    set net  [get_nets -of_objects [get_pins $node/$pin]]
    set load 0
    foreach other [get_pins -of_objects $net -filter "direction == input"] {
        if {![regexp {__diode_[0-9]+$} [get_property [get_cells -of_objects $other] ref_name]]} {
            incr load
        }
    }
    return [expr {$load <= 1}]
}

proc plan_branch {node offset target window} {
    upvar #0 branch_children children branch_low low branch_high high
    global balance_plan
    set need [expr {$target - $window - ($low($node) + $offset)}]
    if {$need <= 0} {
        return
    }
    # No delay cell goes in front of the entry, the H-tree, a tap or the
    # only cell on a tap's net: their nets are long, and a small cell alone
    # at their end breaks the antenna rule
    if {[regexp {^clk_(pin_buffer|trunk_repeater|tree_)} $node] &&
        (![regexp {_tap_out_} $node] || [regexp {_tap_out_copy[0-9]+$} $node] ||
         ([regexp {_tap_out_(mid|gate)[0-9]+$} $node] && [balance_sole_load $node]))} {
        foreach child $children($node) {
            plan_branch $child $offset $target $window
        }
        return
    }
    set room   [expr {$target - ($high($node) + $offset)}]
    set choice [pick_delay $need $room]
    if {$choice ne ""} {
        lappend balance_plan [list $node {*}$choice]
        set offset [expr {$offset + [lindex $choice 1]}]
    }
    foreach child $children($node) {
        plan_branch $child $offset $target $window
    }
}

# One round: reads the routed arrivals, inserts the planned cells and gives
# each new net above a tree cell the trunk rule.
proc balance_round {root window round} {
    global branch_low branch_high balance_plan trunk_ndr clock_layers
    read_tree $root
    set target $branch_high($root)
    set before [expr {$branch_high($root) - $branch_low($root)}]
    set balance_plan {}
    plan_branch $root 0.0 $target $window
    set count 0
    foreach entry $balance_plan {
        lassign $entry node cell delay
        set name clock_balance_${round}_$count
        set pin [expr {[regexp {dlclkp} [get_property [get_cells $node] ref_name]] ? "CLK" : "A"}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $node/$pin] \
            -buffer_name $name -net_name $name]
        set net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
        assign_ndr -ndr $trunk_ndr -net $net
        set_net_routing -layers $clock_layers [get_nets $net]
        incr count
    }
    puts [format "BALANCE round %d  spread %.3f ns  latest %.3f ns  delay cells %d" $round $before $target $count]
    return $count
}
