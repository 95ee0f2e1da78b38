# ===========================================================================
# scan_enable_arrival.tcl : latest arrival of scan_en at the scan flip-flops
# and clock gates of the final layout, aged slow corner, shift clocks
# ===========================================================================

# Both modes hold scan_en by case analysis, so no timing check sees its
# transition. In capture it must have fallen at every scan flip-flop's and
# every clock gate's SCE pin before the capture edge. This run takes the
# case off, times scan_en from the port with the shift mode's input budget,
# and reports the latest arrival and the setup slack at those pins. It is a
# measurement for the run records, not a check.

set def_file  $::env(ARRIVAL_DEF)
set spef_file $::env(ARRIVAL_SPEF)
set out_file  $::env(ARRIVAL_OUT)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir      $::env(PDK_ROOT)/sky130A

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob build/lib/sky130_sram_*kbyte_1rw1r_*.lef]] {
    read_lef $lef
}
read_liberty build/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
foreach lib [lsort [glob build/lib/sky130_sram_*kbyte_1rw1r_*.lib]] {
    read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef $spef_file

unset_case_analysis [get_ports scan_en]

# SCE pins by cell kind and by the clock of the cell's own clock pin
set groups [dict create]
foreach pin [get_pins -hierarchical */SCE] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[regexp {dlclkp} [get_property $cell ref_name]] ? "gates" : "flip-flops"}]
    set clock_names {}
    foreach clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] {
        lappend clock_names [get_property $clock name]
    }
    if {[llength $clock_names] != 1} {
        error "[get_full_name $pin]: clocks {$clock_names} at its cell's clock pin"
    }
    dict lappend groups "$kind [lindex $clock_names 0]" $pin
}
foreach key {"gates clk" "flip-flops clk"} {
    if {![dict exists $groups $key]} {
        error "no SCE pins of $key"
    }
}

set out [open $out_file w]
set budget [expr {0.25 * [get_property [get_clocks clk] period]}]
dict for {key pins} $groups {
    lassign $key kind clock
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_max_fall]
        if {$slack eq "" || $slack eq "INF" || $slack eq "-INF"} {
            error "no setup check of scan_en at [get_full_name $pin]"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    set path   [lindex [find_timing_paths -through [get_pins $worst_pin] -path_delay max] 0]
    set points [get_property $path points]
    set tree   [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set line [format "ARRIVAL scan_en falling at %d %s SCE pins on %s: worst setup slack %.3f ns at %s, %.3f ns from the port (input budget %.1f ns)" \
        [llength $pins] $kind $clock $worst $worst_pin $tree $budget]
    puts $line
    puts $out $line
    report_checks -through [get_pins $worst_pin] -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $out_file.path
}
close $out
