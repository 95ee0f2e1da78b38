# ===========================================================================
# clock_nets.tcl : clock network walk from the clock ports
# ===========================================================================

# Returns {net leaf} pairs for every net of the clock networks of the given
# ports, walking through buffers, inverters and, unless gates is 0, clock
# gates. A net is a leaf where it reaches a register or macro clock pin, and
# an antenna diode makes no net a leaf.
proc clock_networks {ports {gates 1}} {
    set block  [ord::get_db_block]
    set result {}
    set queue  {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]*|bufinv)_[0-9]+$} $master] ||
                ($gates && [regexp {__s?dlclkp_[0-9]+$} $master])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {![regexp {__s?dlclkp_[0-9]+$|__diode_[0-9]+$} $master]} {
                set leaf 1
            }
        }
        lappend result [list $net $leaf]
    }
    return $result
}
