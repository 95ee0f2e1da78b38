# ===========================================================================
# check_route.tcl : faults of the routed layout, one line each
# ===========================================================================

# Reads the routed DEF named by CHECK_DEF and writes CHECK_OUT, a line
# "CHECK ITEM FIGURE" for every fault and a last line "complete" once every
# check has run.

source flow/settings.tcl
set check_def [setting CHECK_DEF $out_dir/6_final.def]
set check_out [setting CHECK_OUT $out_dir/reports/check_route.txt]
file mkdir [file dirname $check_out]
set faults [open $check_out w]

proc fault {check item figure} {
    global faults
    puts $faults "$check $item $figure"
    flush $faults
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_def $check_def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

# Every query by name in the constraint files is watched while they are read,
# and one that finds nothing is a fault. Queries by -of_objects, and the
# -quiet lookups that the timer makes of its own, may be empty.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -of_objects] < 0 &&
            [lsearch -exact $args -quiet] < 0} {
            fault sdc unmatched/[join [lsearch -all -inline -not -glob $args -*] ,] 0
        }
        return $found
    }]
}
set clock_tree_built 1
read_sdc $sdc_func
foreach query $queries {
    rename $query {}
    rename checked_$query $query
}
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

set report [file rootname $check_out]_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set listing 0
while {[gets $channel line] >= 0} {
    if {[regexp -nocase {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
        # An input port that drives nothing is listed too, but no path ends
        # there, so only pins and output ports count.
        set port [$block findBTerm $pin]
        if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
            fault constrained unconstrained/$pin 0
        }
    } else {
        set listing 0
    }
}
close $channel

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [expr {round($mfg_grid * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isPlaced]} {
        fault macros $name/unplaced 0
    }
    if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
        fault macros $name/orientation [$inst getOrient]
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        fault macros $name/grid [format "%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macros $name/outside_core 0
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault macros $name/overlap/[$other getName] 0
        }
    }
    lappend macros $inst
}

# ---------------------------------------------------------------------------
# Supply pins and grid
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault grid unconnected/[$inst getName]/[[$iterm getMTerm] getName] 0
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault grid open/$net 0
    }
}

# ---------------------------------------------------------------------------
# Unrouted and open nets
# ---------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        fault routing unrouted/[$net getName] $pins
    }
}

# The open check is the router's own, named by the make include.
set open_check [setting PNR_OPEN_CHECK ""]
if {$open_check eq ""} {
    fault routing opens/unchecked 0
} else {
    set opens [{*}$open_check]
    if {$opens > 0} {
        fault routing opens $opens
    }
}

# ---------------------------------------------------------------------------
# Router design rules
# ---------------------------------------------------------------------------

set drc_report [file rootname $check_out]_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set rules [dict create]
set rule ""
while {[gets $channel line] >= 0} {
    if {[regexp {violation type:\s*(.*\S)} $line -> rule]} {
        set rule [string map {" " _} $rule]
    } elseif {$rule ne "" && [regexp {layer\s*:?\s*(\S+)} $line -> layer]} {
        dict incr rules rules/$rule/$layer
        set rule ""
    }
}
close $channel
dict for {item count} $rules {
    fault routing $item $count
}

# ---------------------------------------------------------------------------
# Slack at the aged slow and the fast corner
# ---------------------------------------------------------------------------

source flow/report.tcl
source flow/gate_arc.tcl
extract_corners check
set setup [gate_arc_slack max slow]
set hold  [gate_arc_slack min fast]
puts [format "CHECK end-word gate arc: setup %.3f ns, hold %.3f ns against its own budget" $setup $hold]
if {$setup < 0} {
    fault slack setup/func/ss_100C_1v60_aged/end_word_gate [format %.3f $setup]
}
if {$hold < 0} {
    fault slack hold/func/ff_n40C_1v95/end_word_gate [format %.3f $hold]
}
foreach group $timing_groups {
    set setup [lindex [group_slack $group max slow] 0]
    set hold  [lindex [group_slack $group min fast] 0]
    if {$setup ne "NaN" && $setup < 0} {
        fault slack setup/func/ss_100C_1v60_aged/[string map {" " _} $group] [format %.3f $setup]
    }
    if {$hold ne "NaN" && $hold < 0} {
        fault slack hold/func/ff_n40C_1v95/[string map {" " _} $group] [format %.3f $hold]
    }
}

puts $faults complete
close $faults
