# ===========================================================================
# clock_report.tcl : clock-tree slew, skew and insertion delay
# ===========================================================================

# Also fails on any cell of a clock tree whose output drives nothing, and
# counts the tree cells of each clock.

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set def_file    $::env(CLOCK_DEF)
set corner      $::env(CLOCK_CORNER)
set mode        $::env(CLOCK_MODE)
set out_dir     $::env(CLOCK_OUT)
set slew_limit  [env_or CLOCK_SLEW_LIMIT 0.5]
set skew_limit  [env_or CLOCK_SKEW_LIMIT 0.6]
set lib_dir     [env_or CLOCK_LIB_DIR build/lib]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir      $::env(PDK_ROOT)/sky130A
set cell_lib_dir $kit_dir/libs.ref/sky130_fd_sc_hd/lib

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------

switch $corner {
    slow {
        set cell_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
        set rc_rules $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    }
    typical {
        set cell_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
        set rc_rules $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    }
    fast {
        set cell_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
        set rc_rules $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
    }
    default {
        error "unknown corner $corner"
    }
}
if {$mode ni {func shift}} {
    error "unknown mode $mode"
}
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
# The layout's own copies of the SRAM views where it made them
set sram_lefs [lsort [glob -nocomplain $lib_dir/sky130_sram_*kbyte_1rw1r_*.lef]]
if {[llength $sram_lefs] == 0} {
    set sram_lefs [lsort [glob $kit_dir/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_*.lef]]
}
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib
set sram_libs [lsort [glob -nocomplain $lib_dir/sky130_sram_*kbyte_1rw1r_*.lib]]
if {[llength $sram_libs] != 3} {
    error "expected three SRAM views in $lib_dir"
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_def $def_file

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# The clock tree exists only after it is built, so the SDC propagates the
# clocks only where clock_tree_built is set.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Both modes of a corner share one extraction: the first run writes the
# SPEF and the second reads it.
set spef_file [env_or CLOCK_SPEF ""]
if {$routed > 0 && $spef_file ne "" && [file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "read from [file tail $spef_file]"
} elseif {$routed > 0} {
    if {$spef_file eq ""} {
        set spef_file $out_dir/parasitics.spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted with [file tail $rc_rules] ($routed routed nets)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (no routed net)"
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Walks forward from each clock port through buffers, inverters, clock gates
# and muxes. A pin of any other cell ends the walk and is a sink.
proc passes_clock {master pin} {
    set name [$master getName]
    if {[regexp {__(clk)?(buf|inv|bufbuf|bufinv|clkinvlp|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $name]} {
        return [expr {$pin eq "A"}]
    }
    if {[regexp {__(s?dlclkp|sdlclkp)_\d+$} $name]} {
        return [expr {$pin eq "CLK"}]
    }
    if {[regexp {__mux2i?_\d+$} $name]} {
        return [expr {$pin in {A0 A1}}]
    }
    return 0
}

# Loads of a tree cell's output net: input pins other than antenna diodes,
# and ports
proc load_count {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![regexp {__diode_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set tree_pins {}
set sink_pins {}
# Tree cells by clock, and those whose output drives nothing
set tree_cells [dict create]
set unloaded   [dict create]
set branch_of [dict create]
set visited   [dict create]
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    foreach source [get_property $clock sources] {
        set port_name [get_full_name $source]
        set front [list [[$block findBTerm $port_name] getNet]]
        dict set branch_of [[$block findBTerm $port_name] getNet] ungated
        lappend tree_pins [list $clock_name port $port_name]
        while {[llength $front] > 0} {
            set next {}
            foreach net $front {
                if {[dict exists $visited [$net getName]]} {
                    continue
                }
                dict set visited [$net getName] $clock_name
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set pin  [[$iterm getMTerm] getName]
                    set full "[$inst getName]/$pin"
                    if {[regexp {__diode_[0-9]+$} [[$inst getMaster] getName]]} {
                        # An antenna diode is no clock sink, but its pin's slew counts
                        lappend tree_pins [list $clock_name tree $full]
                    } elseif {[passes_clock [$inst getMaster] $pin]} {
                        lappend tree_pins [list $clock_name tree $full]
                        dict set tree_cells $clock_name [$inst getName] [[$inst getMaster] getName]
                        set loads 0
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                incr loads [load_count [$output getNet]]
                            }
                        }
                        if {$loads == 0} {
                            dict set unloaded [$inst getName] [list $clock_name [[$inst getMaster] getName]]
                        }
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend tree_pins [list $clock_name tree "[$inst getName]/[[$output getMTerm] getName]"]
                                lappend next [$output getNet]
                                if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
                                    dict set branch_of [$output getNet] "gate [$inst getName]"
                                } else {
                                    dict set branch_of [$output getNet] [dict get $branch_of $net]
                                }
                            }
                        }
                    } else {
                        set branch [dict get $branch_of $net]
                        if {[[$inst getMaster] isBlock]} {
                            set branch "macro $branch"
                        }
                        lappend sink_pins [list $clock_name $full $branch]
                        lappend tree_pins [list $clock_name sink $full]
                    }
                }
            }
            set front $next
        }
    }
}

# ---------------------------------------------------------------------------
# Slew at every pin of the tree
# ---------------------------------------------------------------------------

set worst_slew [dict create]
set slew_file [open $out_dir/slew.txt w]
puts $slew_file [format "%-6s %-6s %-6s %10s  %s" clock kind status slew_ns pin]
foreach entry $tree_pins {
    lassign $entry clock_name kind name
    if {$kind eq "port"} {
        set object [get_ports $name]
    } else {
        set object [get_pins $name]
    }
    set slew [get_property $object slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
        error "no slew for $name"
    }
    if {![dict exists $worst_slew $clock_name] || $slew > [lindex [dict get $worst_slew $clock_name] 0]} {
        dict set worst_slew $clock_name [list $slew $name]
    }
    set status ok
    if {$slew > $slew_limit} {
        set status OVER
    }
    puts $slew_file [format "%-6s %-6s %-6s %10.4f  %s" $clock_name $kind $status $slew $name]
}
close $slew_file

# ---------------------------------------------------------------------------
# Insertion delay and skew at the sinks
# ---------------------------------------------------------------------------

# Early arrivals give the least insertion delay and late ones the largest.
# The skew is the spread of the late arrivals over all sinks of a clock, so
# the derate scales it but adds no variation of its own.
set latency [dict create]
set sink_file [open $out_dir/sinks.txt w]
puts $sink_file [format "%-6s %10s %10s  %s" clock early_ns late_ns pin]
foreach entry $sink_pins {
    lassign $entry clock_name name
    set pin   [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at $name"
    }
    puts $sink_file [format "%-6s %10.4f %10.4f  %s" $clock_name $early $late $name]
    if {![dict exists $latency $clock_name]} {
        dict set latency $clock_name [list $early $late $name $late $name 0]
    }
    lassign [dict get $latency $clock_name] least first first_pin last last_pin count
    if {$late < $first} {
        set first $late
        set first_pin $name
    }
    if {$late > $last} {
        set last $late
        set last_pin $name
    }
    dict set latency $clock_name [list [expr {min($least, $early)}] $first $first_pin $last $last_pin [incr count]]
}
close $sink_file

# Late arrivals by branch: each clock gate's registers, the macro clock pins
# and the ungated registers
set branches [dict create]
foreach entry $sink_pins {
    lassign $entry clock_name name branch
    dict lappend branches [list $clock_name $branch] [get_property [get_pins $name] arrival_max_rise]
}
set branch_file [open $out_dir/branches.txt w]
puts $branch_file [format "%-6s %6s %9s %9s %9s  %s" clock sinks first_ns mean_ns last_ns branch]
foreach key [lsort [dict keys $branches]] {
    set arrivals [dict get $branches $key]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    puts $branch_file [format "%-6s %6d %9.4f %9.4f %9.4f  %s" [lindex $key 0] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals] [lindex $key 1]]
}
close $branch_file

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

proc line {handle text} {
    puts $handle $text
    puts $text
}

# Insertion delay aim of clk in func at the aged slow corner, from the
# specification's clock tree section (6.1)
set insertion_clock  clk
set insertion_corner slow
set insertion_mode   func
set insertion_limit  5.0

set faults 0
set summary [open $out_dir/summary.txt w]
line $summary "CLOCK corner $corner, mode $mode, parasitics $parasitics"

# Every cell of a clock tree drives a load: a cell whose output drives
# nothing is a fault, whatever its level
set unloaded_file [open $out_dir/unloaded.txt w]
dict for {name entry} $unloaded {
    lassign $entry clock_name master
    puts $unloaded_file "$clock_name $name $master"
    line $summary "CLOCK FAIL $clock_name tree cell $name ($master) drives nothing"
    incr faults
}
close $unloaded_file
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    set cells    [expr {[dict exists $tree_cells $clock_name] ? [dict get $tree_cells $clock_name] : {}}]
    set balance  [llength [lsearch -all [dict keys $cells] clock_balance_*]]
    set dangling 0
    dict for {name entry} $unloaded {
        if {[lindex $entry 0] eq $clock_name} {
            incr dangling
        }
    }
    line $summary [format "CLOCK %s tree cells %d (balance cells %d), without a load %d" \
        $clock_name [dict size $cells] $balance $dangling]
}
line $summary [format "CLOCK %-5s %6s %6s %9s %9s %9s %9s  %s" clock pins sinks slew_ns ins_min ins_max skew_ns status]
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    set pins 0
    foreach entry $tree_pins {
        if {[lindex $entry 0] eq $clock_name} {
            incr pins
        }
    }
    if {![dict exists $latency $clock_name]} {
        line $summary "CLOCK $clock_name FAIL no sink"
        incr faults
        continue
    }
    lassign [dict get $latency $clock_name] least first first_pin last last_pin count
    lassign [dict get $worst_slew $clock_name] slew slew_pin
    set skew [expr {$last - $first}]
    set status {}
    if {$slew > $slew_limit} {
        lappend status "slew over $slew_limit at $slew_pin"
    }
    if {$skew > $skew_limit} {
        lappend status "skew over $skew_limit"
    }
    if {[llength $status] == 0} {
        set status ok
    } else {
        incr faults
        set status "FAIL [join $status {, }]"
    }
    line $summary [format "CLOCK %-5s %6d %6d %9.4f %9.4f %9.4f %9.4f  %s" \
        $clock_name $pins $count $slew $least $last $skew $status]
    line $summary "CLOCK $clock_name earliest sink $first_pin, latest $last_pin"

    # Latest rising arrival at any register or SRAM clock pin
    if {$clock_name eq $insertion_clock} {
        if {$corner eq $insertion_corner && $mode eq $insertion_mode} {
            if {$last > $insertion_limit} {
                incr faults
                set verdict "FAIL over $insertion_limit ns"
            } else {
                set verdict "ok, limit $insertion_limit ns"
            }
        } else {
            set verdict "not checked, limit $insertion_limit ns in $insertion_mode at the $insertion_corner corner"
        }
        line $summary [format "CLOCK %s insertion delay %.4f ns at %s (%s)" $clock_name $last $last_pin $verdict]
    }
}

if {$faults > 0} {
    line $summary "CLOCK FAIL $corner $mode"
} else {
    line $summary "CLOCK PASS $corner $mode"
}
close $summary
if {$faults > 0} {
    exit 1
}
