# ===========================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# ===========================================================================

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
source flow/handoff_corner.tcl

read_sdc constraints/$mode.sdc

# A port load set after an arrival was asked for reaches the timer only once
# the parasitics are read again.
read_spef $handoff_dir/shp_$corner.spef

# ---------------------------------------------------------------------------
# Constraints as the timer holds them
# ---------------------------------------------------------------------------

file mkdir $handoff_dir/work $handoff_dir/sdc
set written $handoff_dir/work/shp_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 6 $written

# ---------------------------------------------------------------------------
# Port delays as plain values
# ---------------------------------------------------------------------------

# The budgets count from the clock arrival at the register nearest the mean
# of each tree, which the constraints name as a reference pin. The timer
# takes the late arrival there for maximum delays and the early one for
# minimum delays, so an input delay gains that arrival and an output delay
# loses it.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin"
    }
    return [list $early $late]
}

set arrivals [dict create]
set lines {}
set file [open $written]
foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
            $line -> direction delay middle pin rest]} {
        regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock
        if {![dict exists $arrivals $clock]} {
            dict set arrivals $clock [list $pin {*}[clock_arrival [get_pins $pin] $clock]]
        }
        lassign [dict get $arrivals $clock] pin early late
        set arrival [expr {[string match "* -min *" "$middle "] ? $early : $late}]
        set sign    [expr {$direction eq "input" ? 1 : -1}]
        set line    [format "set_%s_delay %.6f %s%s" $direction [expr {$delay + $sign * $arrival}] $middle $rest]
    }
    lappend lines $line
}
close $file

set file [open $handoff_dir/sdc/shp_${mode}_$corner.sdc w]
puts $file "# shp constraints, $mode mode, $corner corner, written from the final layout"
puts $file "#"
puts $file "# Each port delay holds the clock arrival at the register below, added to an"
puts $file "# input delay and taken from an output delay, late for -max and early for -min."
dict for {clock arrival} $arrivals {
    lassign $arrival pin early late
    puts $file [format "#   %-5s %.6f ns early, %.6f ns late, at %s" $clock $early $late $pin]
}
puts $file [join $lines \n]
close $file
