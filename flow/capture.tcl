# ===========================================================================
# capture.tcl : SRAM read capture registers and their clock pins
# ===========================================================================

# Returns {register pin} pairs for the registers whose D input the given
# SRAM port (0 or 1) reaches through buffers and inverters alone, with the
# macro output pin that feeds each.
proc capture_registers {macro port} {
    set found [dict create]
    set queue {}
    foreach iterm [$macro getITerms] {
        if {[string match dout$port* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] $iterm 0]
        }
    }
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net source depth
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__s?e?df[a-z]*_[0-9]+$} $master] && [[$load getMTerm] getName] eq "D"} {
                dict set found [$inst getName] [list $inst $source]
            } elseif {[regexp {__(buf|inv|clkbuf|clkinv|bufinv)_[0-9]+$} $master] && $depth < 8} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $source [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [dict values $found]
}

# Moves every capture register next to the macro pin that feeds it, just
# outside the macro edge, and fixes it there after legalisation. Registers
# on one pin are set side by side along the edge.
proc place_capture_registers {offset} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set moved {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach port {0 1} {
            set count [dict create]
            foreach entry [capture_registers $macro $port] {
                lassign $entry register pin
                lassign [$pin getAvgXY] found x y
                set above [expr {$y > $middle_y}]
                set pin_name [[$pin getMTerm] getName]
                dict incr count $pin_name
                set step [dict get $count $pin_name]
                set x [expr {$x + ($step - 1) * 3 * $dbu}]
                set y [expr {$above ? [$box yMax] + $offset * $dbu : [$box yMin] - ($offset + 2.72) * $dbu}]
                $register setLocation [expr {round($x)}] [expr {round($y)}]
                $register setPlacementStatus PLACED
                lappend moved $register
            }
        }
    }
    return $moved
}
