# ===========================================================================
# sram_slew.tcl : slew at every SRAM input pin, one corner and mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set def_file  $::env(SRAM_DEF)
set corner    $::env(SRAM_CORNER)
set mode      $::env(SRAM_MODE)
set out_dir   $::env(SRAM_OUT)
set lib_dir   [env_or SRAM_LIB_DIR build/lib]
set spef_file [env_or SRAM_SPEF ""]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir      $::env(PDK_ROOT)/sky130A
set cell_lib_dir $kit_dir/libs.ref/sky130_fd_sc_hd/lib

# Aims of the specification (section 5): address and mask pins at typical
# and fast, every input at the aged slow corner
set address_aim 0.040
set input_aim   0.080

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
set dbu   [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "no routed net in $def_file"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Both modes of a corner share one extraction
if {$spef_file ne "" && [file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "read from [file tail $spef_file]"
} else {
    if {$spef_file eq ""} {
        set spef_file $out_dir/parasitics.spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted with [file tail $rc_rules] ($routed routed nets)"
}

# ---------------------------------------------------------------------------
# SRAM input pins
# ---------------------------------------------------------------------------

# Kind of an SRAM input by its bus name; any other input is an error
proc pin_kind {name} {
    switch -regexp -matchvar found -- $name {
        {^addr([01])(\[|$)}  { return [list address [lindex $found 1]] }
        {^wmask([01])(\[|$)} { return [list mask [lindex $found 1]] }
        {^din([01])(\[|$)}   { return [list data [lindex $found 1]] }
        {^csb([01])$}        { return [list select [lindex $found 1]] }
        {^web([01])$}        { return [list write_enable [lindex $found 1]] }
    }
    error "SRAM input $name of no known kind"
}

# The cell that drives a net, with the place of its output pin, or a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set tied 1
            foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    set tied 0
                }
            }
            return [list [[[$iterm getInst] getMaster] getName] $x $y $tied]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list "port [$bterm getName]" 0 0 0]
    }
    return [list none 0 0 0]
}

set pins    {}
set macros  {}
foreach macro [$block getInsts] {
    set master [$macro getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $macro
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        set lib_pins [get_lib_pins -quiet "*/[$master getName]/$name"]
        if {[llength $lib_pins] == 0} {
            error "no timing view for [$master getName]/$name"
        }
        if {[get_property [lindex $lib_pins 0] is_register_clock]} {
            continue
        }
        lappend pins [list $macro $iterm $name]
    }
}
if {[llength $macros] == 0 || [llength $pins] == 0} {
    error "no SRAM input pin found in $def_file"
}

# ---------------------------------------------------------------------------
# Slew table
# ---------------------------------------------------------------------------

set faults 0
set worst [dict create]
set kinds [dict create]
set table [open $out_dir/slew.txt w]
puts $table [format "%-40s %-10s %-12s %4s %8s %6s %-6s %-28s %8s" \
    macro pin kind port slew_ns aim_ns status driver dist_um]
foreach entry $pins {
    lassign $entry macro iterm name
    lassign [pin_kind $name] kind port
    dict set kinds "[$macro getName] $kind $port" 1
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$macro getName]/$name is not connected"
    }
    lassign [net_driver $net] driver driver_x driver_y tied
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]

    set pin  [get_pins "[$macro getName]/$name"]
    set slew [get_property $pin slew_max]
    if {$corner eq "slow"} {
        set aim $input_aim
    } elseif {$kind in {address mask}} {
        set aim $address_aim
    } else {
        set aim ""
    }
    if {![string is double -strict $slew]} {
        # A tied pin never switches and has no slew to judge
        if {!$tied} {
            error "no slew at [$macro getName]/$name"
        }
        set status tied
        set slew_text -
    } else {
        set slew_text [format %.4f $slew]
        set status ok
        if {$aim ne "" && $slew > $aim} {
            set status OVER
            incr faults
        }
        set group [expr {$kind in {address mask} ? "address_mask" : "other"}]
        if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slew "[$macro getName]/$name"]
        }
    }
    puts $table [format "%-40s %-10s %-12s %4s %8s %6s %-6s %-28s %8.1f" [$macro getName] $name $kind $port \
        $slew_text [expr {$aim eq "" ? "-" : $aim}] $status [regsub {^sky130_fd_sc_hd__} $driver {}] $distance]
}
close $table

# Every macro must show each kind, and address and select on both ports
set missing {}
foreach macro $macros {
    foreach key {"address 0" "address 1" "select 0" "select 1" "data 0" "mask 0" "write_enable 0"} {
        if {![dict exists $kinds "[$macro getName] $key"]} {
            lappend missing "[$macro getName] $key"
        }
    }
}

# ---------------------------------------------------------------------------
# Slack at the inputs and on the read paths, by macro
# ---------------------------------------------------------------------------

proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return -
    }
    return [format %.3f $worst]
}

set timing [open $out_dir/slack.txt w]
puts $timing [format "%-40s %10s %10s %10s %10s" macro input_setup input_hold read_setup read_hold]
foreach macro $macros {
    set inputs {}
    foreach entry $pins {
        lassign $entry owner iterm name
        if {$owner eq $macro} {
            lappend inputs [get_pins "[$macro getName]/$name"]
        }
    }
    set outputs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
        }
    }
    puts $timing [format "%-40s %10s %10s %10s %10s" [$macro getName] \
        [worst_slack max -to $inputs] [worst_slack min -to $inputs] \
        [worst_slack max -through $outputs] [worst_slack min -through $outputs]]
}
close $timing

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

proc line {handle text} {
    puts $handle $text
    puts $text
}

set summary [open $out_dir/summary.txt w]
line $summary "SRAM corner $corner, mode $mode, parasitics $parasitics"
foreach group {address_mask other} {
    if {[dict exists $worst $group]} {
        lassign [dict get $worst $group] slew where
        line $summary [format "SRAM worst %-12s %.4f ns at %s" $group $slew $where]
    }
}
foreach entry $missing {
    line $summary "SRAM FAIL no pin of $entry"
    incr faults
}
set aims [expr {$corner eq "slow" ? "every input $input_aim ns" : "address and mask $address_aim ns"}]
line $summary [format "SRAM %s %s: %d pins on %d macros, %d over the aim (%s)" \
    $corner $mode [llength $pins] [llength $macros] $faults $aims]
if {$faults > 0} {
    line $summary "SRAM FAIL $corner $mode"
} else {
    line $summary "SRAM PASS $corner $mode"
}
close $summary
if {$faults > 0} {
    exit 1
}
