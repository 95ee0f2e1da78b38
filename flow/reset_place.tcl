# ===========================================================================
# reset_place.tcl : the core reset synchronizer at the die centre
# ===========================================================================

# The core reset synchronizer drives the reset of every clk register and,
# through core_in_reset, the enable of every unit clock gate and of each
# copy of it. The clk tree reaches all registers at one latency from the die
# centre, so a synchronizer by the west reset pin left about 4 mm of buffered
# wire to the east registers and gate copies (run record R17). Placed at the
# centre, its farthest load lies about 2.9 mm away.

# Returns the synchronizer's two registers and the bypass multiplexer that
# its second register feeds, moved to offset_x offset_y um from the die
# centre, side by side along the row.
proc place_core_reset {offset_x offset_y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set x     [expr {([$die xMin] + [$die xMax]) / 2 + round($offset_x * $dbu)}]
    set y     [expr {([$die yMin] + [$die yMax]) / 2 + round($offset_y * $dbu)}]
    set cells {}
    foreach stage {stage1 stage2} {
        set found {}
        foreach inst [$block getInsts] {
            if {[string match "u_core_reset_sync.${stage}*" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "reset_place: [llength $found] instances for u_core_reset_sync.$stage"
        }
        lappend cells [lindex $found 0]
    }
    # The bypass multiplexer: the one combinational load of the second stage
    set stage2 [lindex $cells 1]
    set muxes  {}
    foreach iterm [$stage2 getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[[$load getInst] getMaster] getName]
            if {[regexp {__mux2i?_[0-9]+$} $master]} {
                lappend muxes [$load getInst]
            }
        }
    }
    if {[llength $muxes] != 1} {
        error "reset_place: [llength $muxes] bypass multiplexers on the second stage"
    }
    lappend cells [lindex $muxes 0]
    foreach cell $cells {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set x [expr {$x + [[$cell getMaster] getWidth] + 2 * [[$cell getMaster] getHeight]}]
    }
    return $cells
}
