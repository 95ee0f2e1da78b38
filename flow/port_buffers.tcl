# ===========================================================================
# port_buffers.tcl : a buffer between every input port and its logic
# ===========================================================================

# Repair after placement can join logic to an input port's net. In the
# first release 1.5 layout the repair at global routing put the reset
# synchronizers' AND gate on rst_n beside the port's buffer, and the
# sign-off's port-buffer check failed. After each stage's repair the logic
# on an input port's net gets a buffer of its own beside the port, and the
# port's net is then kept from repair. Hold repair can still resize a
# port's buffer into a delay cell, which then gets a buffer of its own, so
# the net is released for that insertion.
proc buffer_port_logic {stage cell} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {__(buf|clkbuf|diode)_[0-9]+$} $master]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
            -buffer_name ${stage}_port_buffer_$name -net_name ${stage}_port_net_$name
        $net setDoNotTouch 1
        puts "PORT $stage buffer for [llength $loads] logic pins on port [$bterm getName]"
        incr added
    }
    return $added
}
