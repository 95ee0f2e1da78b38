# ===========================================================================
# clock_levels.tcl : clock trees by level, balance cells, leaves and power
# ===========================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file     $::env(LEVELS_DB)
set spef_file   [env_or LEVELS_SPEF ""]
set estimate    [env_or LEVELS_PARASITICS ""]
set activity    [env_or LEVELS_ACTIVITY ""]
set corner      $::env(LEVELS_CORNER)
set out_dir     $::env(LEVELS_OUT)
set lib_dir     [env_or LEVELS_LIB_DIR build/lib]
set clock_port  clk
set apb_port    pclk
set power_corner typical

set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch $corner {
    slow    { set cell_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib }
    typical { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib }
    fast    { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default { error "unknown corner $corner" }
}
if {$spef_file ne "" && $estimate ne ""} {
    error "LEVELS_SPEF and LEVELS_PARASITICS are both set; give one"
}
if {$spef_file eq "" && $estimate ni {placement global_routing}} {
    error "no LEVELS_SPEF, and LEVELS_PARASITICS is '$estimate', not placement or global_routing"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    error "no parasitics file $spef_file"
}
if {$corner eq $power_corner && ![file readable $activity]} {
    error "the $power_corner corner needs the workload's activity file, and LEVELS_ACTIVITY is '$activity'"
}
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Design, libraries and parasitics
# ---------------------------------------------------------------------------

read_db $db_file
read_liberty $cell_lib
set sram_libs [lsort [glob -nocomplain $lib_dir/sky130_sram_*kbyte_1rw1r_*.lib]]
if {[llength $sram_libs] != 3} {
    error "expected three SRAM views in $lib_dir"
}
foreach lib $sram_libs {
    read_liberty $lib
}

# Clocks propagated, as on the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Stage databases get the estimates of the flow's own stage reports
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics [file tail $spef_file]
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
    estimate_parasitics -$estimate
    set parasitics "estimate_parasitics -$estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Tree walk from the port
# ---------------------------------------------------------------------------

# A buffer, inverter or delay cell passes the clock from A, a clock gate from
# CLK. Every other input pin on the tree ends the walk and is a sink.
proc tree_kind {master pin} {
    if {[regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s|dlygate|dlymetal)\w*_[0-9]+$} $master]} {
        if {$pin ne "A"} {
            return ""
        }
        return [expr {[regexp {__(clk)?inv} $master] ? "inverting" : "buffer"}]
    }
    if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
        return [expr {$pin eq "CLK" ? "gate" : ""}]
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc micron {value} {
    return [expr {$value / double($::dbu)}]
}

proc cell_place {inst} {
    set box [$inst getBBox]
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Per tree cell: level, parent cell ("" under the port), input and output
# pins, output net, inverting flag, child cells and sinks. The arrays hold the
# cells of every tree walked.
array set cell_level  {}
array set cell_parent {}
array set cell_input  {}
array set cell_output {}
array set cell_net    {}
array set cell_invert {}
array set cell_loads  {}
array set cell_sinks  {}

# Returns the tree cells, the sink pins and the antenna diodes under a port
proc walk_tree {port} {
    global block cell_level cell_parent cell_input cell_output cell_net cell_invert cell_loads cell_sinks
    set sinks     {}
    set diodes    0
    set cells     {}
    set port_net  [[$block findBTerm $port] getNet]
    set front     [list [list "" $port_net 0]]
    set seen      [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry parent net level
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                set name   [$inst getName]
                if {[regexp {__diode_[0-9]+$} $master]} {
                    incr diodes
                    continue
                }
                set kind [tree_kind $master $pin]
                set output [output_iterm $inst]
                if {$kind ne "" && $output ne "NULL"} {
                    set cell_level($name)  [expr {$level + 1}]
                    set cell_parent($name) $parent
                    set cell_input($name)  $name/$pin
                    set cell_output($name) $name/[[$output getMTerm] getName]
                    set cell_net($name)    [$output getNet]
                    set cell_invert($name) [expr {$kind eq "inverting"}]
                    set cell_loads($name)  0
                    set cell_sinks($name)  0
                    lappend cells $name
                    lappend next [list $name [$output getNet] [expr {$level + 1}]]
                } elseif {$kind ne ""} {
                    # A tree cell with nothing on its output is a dummy load
                    lappend sinks [list $name/$pin $parent [expr {$level}] dummy]
                } else {
                    set sink_kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
                    if {$sink_kind eq "register" && $pin ne "CLK"} {
                        set sink_kind other
                    }
                    lappend sinks [list $name/$pin $parent $level $sink_kind]
                }
                if {$parent ne ""} {
                    incr cell_loads($parent)
                }
            }
        }
        set front $next
    }
    foreach sink $sinks {
        lassign $sink pin parent level kind
        if {$parent ne "" && $kind in {register sram}} {
            incr cell_sinks($parent)
        }
    }
    return [list $cells $sinks $diodes]
}

lassign [walk_tree $clock_port] cells sinks diodes

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

# Trunk and balance cells carry the names the flow gave them; a cell that
# drives register or SRAM clock pins is a leaf; the rest are the builder's.
proc cell_class {name} {
    set master [[[$::block findInst $name] getMaster] getName]
    if {[regexp {^clk_(pin_buffer|trunk_repeater_[0-9]+_?|root_buffer)} $name]} {
        return trunk
    }
    if {[regexp {^clock_balance_} $name]} {
        return balance
    }
    if {[regexp {^port_delay_} $name]} {
        return port_delay
    }
    if {[regexp {dlclkp} $master]} {
        return gate
    }
    if {$::cell_sinks($name) > 0} {
        return leaf
    }
    return builder
}

array set cell_class {}
foreach name $cells {
    set cell_class($name) [cell_class $name]
}

proc short_master {name} {
    return [regsub {^sky130_fd_sc_hd__} [[[$::block findInst $name] getMaster] getName] {}]
}

proc count_words {words} {
    set counts [dict create]
    foreach word $words {
        dict incr counts $word
    }
    set text {}
    foreach word [lsort [dict keys $counts]] {
        lappend text "$word [dict get $counts $word]"
    }
    return [join $text ", "]
}

proc arrival {pin edge bound} {
    return [get_property [get_pins $pin] arrival_${bound}_$edge]
}

proc slew {pin} {
    return [get_property [get_pins $pin] slew_max]
}

proc line {handle text} {
    puts $handle $text
    puts $text
}

set report [open $out_dir/clock_levels.txt w]
line $report "LEVELS corner $corner, layout [file tail $db_file], parasitics $parasitics, library [file tail $cell_lib]"
line $report "LEVELS tree cells [llength $cells], sink pins [llength $sinks], antenna diodes on the tree $diodes"
set inverting 0
foreach name $cells {
    incr inverting $cell_invert($name)
}
line $report "LEVELS inverting cells on the tree $inverting"

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# Arrivals are rising at each output, late arrival with the late derate and
# early with the early one, as the constraints set them.
line $report ""
line $report [format "%-5s %5s %-34s %-12s %9s %9s %8s" level cells classes fanout early_ns late_ns slew_ns]
set max_level 0
foreach name $cells {
    set max_level [expr {max($max_level, $cell_level($name))}]
}
for {set level 1} {$level <= $max_level} {incr level} {
    set members {}
    foreach name $cells {
        if {$cell_level($name) == $level} {
            lappend members $name
        }
    }
    set masters {}
    set classes {}
    set loads   {}
    set early   1e9
    set late    -1e9
    set worst   0.0
    foreach name $members {
        lappend masters [short_master $name]
        lappend classes $cell_class($name)
        lappend loads   $cell_loads($name)
        set early [expr {min($early, [arrival $cell_output($name) rise min])}]
        set late  [expr {max($late, [arrival $cell_output($name) rise max])}]
        set worst [expr {max($worst, [slew $cell_output($name)])}]
    }
    set total 0
    foreach load $loads {
        incr total $load
    }
    set fanout [format "%d/%.1f/%d" [tcl::mathfunc::min {*}$loads] [expr {double($total) / [llength $loads]}] \
        [tcl::mathfunc::max {*}$loads]]
    line $report [format "%-5d %5d %-34s %-12s %9.3f %9.3f %8.3f" $level [llength $members] \
        [count_words $classes] $fanout $early $late $worst]
    line $report "      masters: [count_words $masters]"
}
line $report "Fan-out is min/mean/max of the input pins each cell drives (tree cells and sinks), slew the worst output slew."

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

set early_sink  ""
set late_sink   ""
set early_value 1e9
set late_value  -1e9
set least_late  1e9
set sink_depths {}
set sink_kinds  {}
set sink_file [open $out_dir/sinks.txt w]
puts $sink_file [format "%-8s %5s %10s %10s  %s" kind depth early_ns late_ns pin]
foreach sink $sinks {
    lassign $sink pin parent level kind
    lappend sink_kinds $kind
    if {$kind ni {register sram}} {
        continue
    }
    set early [arrival $pin rise min]
    set late  [arrival $pin rise max]
    puts $sink_file [format "%-8s %5d %10.4f %10.4f  %s" $kind $level $early $late $pin]
    lappend sink_depths $level
    if {$early < $early_value} {
        set early_value $early
        set early_sink  $pin
    }
    if {$late > $late_value} {
        set late_value $late
        set late_sink  $pin
    }
    set least_late [expr {min($least_late, $late)}]
}
close $sink_file
line $report ""
line $report "LEVELS sinks by kind: [count_words $sink_kinds]"
line $report "LEVELS sinks by depth (cells from the pin): [count_words $sink_depths]"
line $report [format "LEVELS sink arrival earliest %.3f ns (%s), latest %.3f ns (%s), spread of late arrivals %.3f ns" \
    $early_value $early_sink $late_value $late_sink [expr {$late_value - $least_late}]]

# ---------------------------------------------------------------------------
# Stages of one sink's path
# ---------------------------------------------------------------------------

# Walks back from the sink through the parents. The edge at each pin follows
# the inverting cells, so the sink's rising arrival is traced.
proc path_of {sink_pin parent bound} {
    set stages {}
    set edge rise
    set load_pin $sink_pin
    set name $parent
    while {$name ne ""} {
        set input  $::cell_input($name)
        set output $::cell_output($name)
        set out_edge $edge
        if {$::cell_invert($name)} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set in_arrival   [arrival $input $edge $bound]
        set out_arrival  [arrival $output $out_edge $bound]
        set load_arrival [arrival $load_pin $out_edge $bound]
        lassign [cell_place [$::block findInst $name]] x y
        set load_inst [$::block findInst [lindex [split $load_pin /] 0]]
        lassign [cell_place $load_inst] load_x load_y
        set span [expr {abs($load_x - $x) + abs($load_y - $y)}]
        set stages [linsert $stages 0 [list $name [short_master $name] $::cell_class($name) $::cell_level($name) \
            $x $y $in_arrival [expr {$out_arrival - $in_arrival}] [slew $output] \
            [expr {$load_arrival - $out_arrival}] $span $load_arrival $::cell_loads($name)]]
        set load_pin $input
        set name $::cell_parent($name)
    }
    return [list $stages [arrival $load_pin $edge $bound]]
}

proc print_path {handle title sink_pin parent bound} {
    lassign [path_of $sink_pin $parent $bound] stages first_arrival
    line $handle ""
    line $handle "$title $sink_pin ($bound arrival, rise at the sink)"
    line $handle [format "%-5s %-10s %-44s %-15s %8s %8s %8s %8s %8s %8s %8s %6s" level class cell master x_um y_um \
        in_ns cell_ns slew_ns wire_ns dist_um fanout]
    line $handle [format "%-5s %-10s %-44s %-15s %8s %8s %8s %8s %8s %8s %8s %6s" 0 port $::clock_port "" "" "" \
        "" "" "" [format %.3f $first_arrival] "" ""]
    set totals [dict create]
    foreach stage $stages {
        lassign $stage name master class level x y in_arrival cell_delay out_slew wire_delay span load_arrival loads
        line $handle [format "%-5d %-10s %-44s %-15s %8.1f %8.1f %8.3f %8.3f %8.3f %8.3f %8.1f %6d" $level $class \
            $name $master $x $y $in_arrival $cell_delay $out_slew $wire_delay $span $loads]
        set sums {0 0.0 0.0}
        if {[dict exists $totals $class]} {
            set sums [dict get $totals $class]
        }
        lassign $sums count cell_sum wire_sum
        dict set totals $class [list [incr count] [expr {$cell_sum + $cell_delay}] [expr {$wire_sum + $wire_delay}]]
    }
    line $handle [format "sink arrival %.3f ns" [lindex [lindex $stages end] 11]]
    line $handle "Share by class (cells, cell delay, delay of the wire each drives):"
    set cell_sum 0.0
    set wire_sum $first_arrival
    foreach class {trunk builder gate port_delay balance leaf} {
        if {![dict exists $totals $class]} {
            continue
        }
        lassign [dict get $totals $class] count cell_delay wire_delay
        line $handle [format "  %-10s %3d cells %8.3f ns cells %8.3f ns wires %8.3f ns" $class $count $cell_delay \
            $wire_delay [expr {$cell_delay + $wire_delay}]]
        set cell_sum [expr {$cell_sum + $cell_delay}]
        set wire_sum [expr {$wire_sum + $wire_delay}]
    }
    line $handle [format "  %-10s %3s       %8.3f ns cells %8.3f ns wires (port wire %.3f ns included)" total "" \
        $cell_sum $wire_sum $first_arrival]
}

proc sink_parent {pin} {
    foreach sink $::sinks {
        if {[lindex $sink 0] eq $pin} {
            return [lindex $sink 1]
        }
    }
    error "no sink $pin"
}

print_path $report "LEVELS latest sink" $late_sink [sink_parent $late_sink] max
print_path $report "LEVELS earliest sink" $early_sink [sink_parent $early_sink] min

# The balance cells only fill early branches up to the latest arrival, so the
# latest sink with no balance cell above it shows what sets the insertion delay.
proc balance_above {name} {
    while {$name ne ""} {
        if {$::cell_class($name) eq "balance"} {
            return 1
        }
        set name $::cell_parent($name)
    }
    return 0
}

set plain_sink  ""
set plain_value -1e9
set plain_count 0
foreach sink $sinks {
    lassign $sink pin parent level kind
    if {$kind ni {register sram} || [balance_above $parent]} {
        continue
    }
    incr plain_count
    set late [arrival $pin rise max]
    if {$late > $plain_value} {
        set plain_value $late
        set plain_sink  $pin
    }
}
line $report ""
line $report "LEVELS sinks with no balance cell above them $plain_count"
print_path $report "LEVELS latest sink with no balance cell above it" $plain_sink [sink_parent $plain_sink] max

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

line $report ""
line $report "LEVELS clock gates (late arrivals, rise)"
line $report [format "  %-40s %-10s %5s %8s %8s %8s %8s %7s" gate master level in_ns cell_ns slew_ns latest_ns sinks]
foreach name $cells {
    if {$cell_class($name) ne "gate"} {
        continue
    }
    set in_arrival [arrival $cell_input($name) rise max]
    set below 0
    set latest -1e9
    foreach sink $sinks {
        lassign $sink pin parent level kind
        if {$kind ni {register sram}} {
            continue
        }
        set above $parent
        while {$above ne "" && $above ne $name} {
            set above $cell_parent($above)
        }
        if {$above eq $name} {
            incr below
            set latest [expr {max($latest, [arrival $pin rise max])}]
        }
    }
    line $report [format "  %-40s %-10s %5d %8.3f %8.3f %8.3f %8.3f %7d" $name [short_master $name] $cell_level($name) \
        $in_arrival [expr {[arrival $cell_output($name) rise max] - $in_arrival}] [slew $cell_output($name)] $latest $below]
}

# ---------------------------------------------------------------------------
# Balance cells
# ---------------------------------------------------------------------------

# A cell's unit is the top hierarchy name of the sinks below it, or "mixed"
proc unit_of_pin {pin} {
    set name [lindex [split $pin /] 0]
    if {[regexp {^([^.]+)\.} $name -> top]} {
        return [regsub -all {\\} $top {}]
    }
    return top
}

array set below_units {}
foreach sink $sinks {
    lassign $sink pin parent level kind
    if {$kind ni {register sram}} {
        continue
    }
    set unit [unit_of_pin $pin]
    set name $parent
    while {$name ne ""} {
        dict incr below_units($name) $unit
        set name $cell_parent($name)
    }
}

proc cell_unit {name} {
    if {![info exists ::below_units($name)]} {
        return none
    }
    set units [dict keys $::below_units($name)]
    if {[llength $units] == 1} {
        return [lindex $units 0]
    }
    return mixed
}

proc gate_above {name} {
    set name $::cell_parent($name)
    while {$name ne ""} {
        if {$::cell_class($name) eq "gate"} {
            return $name
        }
        set name $::cell_parent($name)
    }
    return ungated
}

set balance {}
foreach name $cells {
    if {$cell_class($name) eq "balance"} {
        lappend balance $name
    }
}
set balance_all 0
foreach inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]]} {
        incr balance_all
    }
}
line $report ""
line $report "LEVELS balance cells on the clk tree [llength $balance], in the layout $balance_all"
set rounds {}
set masters {}
set levels {}
set delays {}
set child_classes {}
set gates {}
foreach name $balance {
    regexp {^clock_balance_([0-9]+)_} $name -> round
    lappend rounds "round $round"
    lappend masters [short_master $name]
    lappend levels $cell_level($name)
    lappend delays [expr {[arrival $cell_output($name) rise max] - [arrival $cell_input($name) rise max]}]
    set drives {}
    foreach other $cells {
        if {$cell_parent($other) eq $name} {
            lappend drives $cell_class($other)
        }
    }
    if {$cell_sinks($name) > 0} {
        lappend drives sinks
    }
    lappend child_classes [join [lsort -unique $drives] +]
    lappend gates [expr {[gate_above $name] eq "ungated" ? "ungated" : "gated"}]
}
line $report "  by round: [count_words $rounds]"
line $report "  by master: [count_words $masters]"
line $report "  by level: [count_words $levels]"
line $report "  in front of: [count_words $child_classes]"
line $report "  branch: [count_words $gates]"
if {[llength $delays] > 0} {
    set total 0.0
    foreach delay $delays {
        set total [expr {$total + $delay}]
    }
    line $report [format "  cell delay min/mean/max %.3f/%.3f/%.3f ns" [tcl::mathfunc::min {*}$delays] \
        [expr {$total / [llength $delays]}] [tcl::mathfunc::max {*}$delays]]
}
line $report ""
line $report "Balance cells by unit of the sinks below them, with their spread:"
line $report [format "  %-24s %6s %9s %9s %9s %9s %7s  %s" unit cells x_min_um x_max_um y_min_um y_max_um sinks masters]
set by_unit [dict create]
foreach name $balance {
    dict lappend by_unit [cell_unit $name] $name
}
foreach unit [lsort [dict keys $by_unit]] {
    set members [dict get $by_unit $unit]
    set xs {}
    set ys {}
    set unit_masters {}
    set sink_total 0
    foreach name $members {
        lassign [cell_place [$block findInst $name]] x y
        lappend xs $x
        lappend ys $y
        lappend unit_masters [short_master $name]
        foreach {key count} $below_units($name) {
            incr sink_total $count
        }
    }
    line $report [format "  %-24s %6d %9.1f %9.1f %9.1f %9.1f %7d  %s" $unit [llength $members] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$ys] $sink_total [count_words $unit_masters]]
}
set balance_file [open $out_dir/balance_cells.txt w]
puts $balance_file [format "%-28s %-10s %5s %9s %9s %8s %-24s %s" cell master level x_um y_um delay_ns unit branch]
foreach name $balance delay $delays {
    lassign [cell_place [$block findInst $name]] x y
    puts $balance_file [format "%-28s %-10s %5d %9.1f %9.1f %8.3f %-24s %s" $name [short_master $name] \
        $cell_level($name) $x $y $delay [cell_unit $name] [gate_above $name]]
}
close $balance_file

# ---------------------------------------------------------------------------
# Leaf buffers
# ---------------------------------------------------------------------------

# The box of a leaf net spans its driver and every pin it drives
proc net_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs [micron $x]
            lappend ys [micron $y]
        }
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc spread {values {digits 1}} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set form "%.${digits}f"
    return "[format $form [tcl::mathfunc::min {*}$values]]/[format $form [expr {$total / [llength $values]}]]/[format $form [tcl::mathfunc::max {*}$values]]"
}

set leaves {}
foreach name $cells {
    if {$cell_sinks($name) > 0} {
        lappend leaves $name
    }
}
set pins {}
set widths {}
set heights {}
set perimeters {}
set leaf_masters {}
set leaf_classes {}
set leaf_slews {}
set mixed 0
foreach name $leaves {
    lappend pins $cell_sinks($name)
    lappend leaf_masters [short_master $name]
    lappend leaf_classes $cell_class($name)
    lappend leaf_slews [slew $cell_output($name)]
    if {$cell_loads($name) > $cell_sinks($name)} {
        incr mixed
    }
    lassign [net_box $cell_net($name)] width height
    lappend widths $width
    lappend heights $height
    lappend perimeters [expr {$width + $height}]
}
line $report ""
line $report "LEVELS leaf cells (drive register or SRAM clock pins) [llength $leaves], of which $mixed also drive tree cells"
line $report "  by class: [count_words $leaf_classes]"
line $report "  by master: [count_words $leaf_masters]"
line $report "  clock pins per leaf min/mean/max: [spread $pins]"
line $report "  leaf net box width um min/mean/max: [spread $widths]"
line $report "  leaf net box height um min/mean/max: [spread $heights]"
line $report "  leaf net half perimeter um min/mean/max: [spread $perimeters]"
line $report "  leaf output slew ns min/mean/max: [spread $leaf_slews 3]"
close $report

# ---------------------------------------------------------------------------
# Load, slew and power by level
# ---------------------------------------------------------------------------

lassign [walk_tree $apb_port] apb_cells apb_sinks apb_diodes
set tree_ports [list $clock_port $apb_port]
set tree_cells [dict create $clock_port $cells $apb_port $apb_cells]
set scene [sta::cmd_scene]

proc gate_cell {name} {
    return [regexp {dlclkp} [[[$::block findInst $name] getMaster] getName]]
}

# Loads and slews are read before the clocks go for the power run
array set cell_pin_cap  {}
array set cell_wire_cap {}
array set cell_slew     {}
foreach name [concat $cells $apb_cells] {
    set net [get_nets -of_objects [get_pins $cell_output($name)]]
    set cell_pin_cap($name)  [expr {[$net pin_capacitance $scene max] * 1e12}]
    set cell_wire_cap($name) [expr {[$net wire_capacitance $scene max] * 1e12}]
    set cell_slew($name)     [slew $cell_output($name)]
}
set clock_period [dict create]
foreach port $tree_ports {
    dict set clock_period $port [get_property [get_clocks $port] period]
}

set power_file [open $out_dir/clock_power.txt w]
line $power_file "POWER corner $corner, layout [file tail $db_file], parasitics $parasitics, library [file tail $cell_lib]"

# ---------------------------------------------------------------------------
# Activity of every tree net
# ---------------------------------------------------------------------------

# The activity file gives each pin's transitions per second and duty, keyed
# by the flat name with the pin after a dot. Cells that the layout flow made
# have names without a hierarchy dot, and on a trial layout such a name can
# belong to another cell of the layout that wrote the file. Their nets
# therefore take the activity from the tree: a buffer passes on its input's,
# and a gate copy gives its original's GCLK, since the two share an enable.
# The file's own entries for those nets are only compared.
proc activity_key {pin} {
    return [string map {\\ {} / .} $pin]
}

proc design_cell {name} {
    return [string match {*.*} [string map {\\ {}} $name]]
}

# The flow's repairs can buffer an enable net, also with pairs of
# inverters, so a gate and its copies are matched by the first driver above
# their GATE pins that is neither a buffer nor an inverter, and by the
# number of inverters on the way
proc enable_source {name} {
    set net [[[$::block findInst $name] findITerm GATE] getNet]
    set inverted 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "[$net getName] $inverted"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
            set inverted [expr {1 - $inverted}]
        } elseif {![regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*)_[0-9]+$} $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The file counts per second, the timer per ns
proc set_activity {pin density duty} {
    set_power_activity -pins [get_pins $pin] -density [expr {$density * 1e-9}] -duty $duty
}

if {$corner eq $power_corner} {
    array set activity_of {}
    set handle [open $activity]
    while {[gets $handle text] >= 0} {
        if {![string match "set *" $text]} {
            continue
        }
        lassign $text command key value
        if {[regexp {^::so::activity\((.*)\)$} $key -> pin_key]} {
            set activity_of($pin_key) $value
        }
    }
    close $handle
    if {[array size activity_of] == 0} {
        error "no pin activity in $activity"
    }

    # Design gates by enable
    set originals [dict create]
    foreach name [concat $cells $apb_cells] {
        if {[gate_cell $name] && [design_cell $name]} {
            dict lappend originals [enable_source $name] $name
        }
    }

    array set net_activity {}
    set sources [dict create]
    set compared 0
    set differ   {}
    foreach port $tree_ports {
        if {[info exists activity_of($port)]} {
            set net_activity($port) [list {*}$activity_of($port) "port, from the file"]
        } else {
            set net_activity($port) [list [expr {2e9 / [dict get $clock_period $port]}] 0.5 \
                "port, two edges a period"]
        }
        dict incr sources [lindex $net_activity($port) 2]
        foreach name [dict get $tree_cells $port] {
            set original ""
            set parent $cell_parent($name)
            set above [expr {$parent eq "" ? $port : $parent}]
            lassign $net_activity($above) density duty
            set own [activity_key $cell_output($name)]
            if {[gate_cell $name]} {
                set enable [enable_source $name]
                if {[design_cell $name]} {
                    set original $name
                } elseif {[dict exists $originals $enable]} {
                    set original [lindex [dict get $originals $enable] 0]
                }
                if {$original eq ""} {
                    error "gate copy $name: no design gate shares its enable from $enable"
                }
                set key [activity_key $original/GCLK]
                if {![info exists activity_of($key)]} {
                    error "no activity for $key in $activity"
                }
                set source [expr {$original eq $name ? "design gate GCLK, from the file" : "gate copy, its original's GCLK"}]
                set net_activity($name) [list {*}$activity_of($key) $source]
                set gate_original($name) $original
            } else {
                if {$cell_invert($name)} {
                    set duty [expr {1.0 - $duty}]
                }
                set net_activity($name) [list $density $duty "buffer, passed from the net above"]
            }
            dict incr sources [lindex $net_activity($name) 2]
            if {[info exists activity_of($own)] && $own ne [activity_key $original/GCLK]} {
                incr compared
                set file_density [lindex $activity_of($own) 0]
                set tree_density [lindex $net_activity($name) 0]
                if {abs($file_density - $tree_density) > 0.01 * max($file_density, $tree_density)} {
                    lappend differ "$own file $file_density, tree $tree_density"
                }
            }
        }
    }
    line $power_file "POWER activity file $activity, [array size activity_of] pins"
    dict for {source count} $sources {
        line $power_file [format "POWER   tree nets %5d  %s" $count $source]
    }
    line $power_file "POWER tree nets that also have a file entry for their driver [llength $differ] of $compared differ by more than 1%"
    foreach text [lrange $differ 0 4] {
        line $power_file "POWER   differs: $text"
    }

    # The sign-off's power session takes only the ports' drivers and loads
    # from the constraints, because the timer runs every pin of a clock
    # network at the clock's rate whatever it is given. The clocks and the
    # mode's case analysis are dropped here for the same reason.
    delete_clock -all
    foreach port {test_mode scan_en} {
        unset_case_analysis [get_ports $port]
    }

    foreach port $tree_ports {
        foreach name [concat [list $port] [dict get $tree_cells $port]] {
            lassign $net_activity($name) density duty
            if {$name eq $port} {
                set net [[$block findBTerm $port] getNet]
            } else {
                set net $cell_net($name)
                set_activity $cell_output($name) $density $duty
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set_activity [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $density $duty
                }
            }
        }
    }
    foreach name [array names gate_original] {
        foreach pin {GATE SCE} {
            set key [activity_key $gate_original($name)/$pin]
            if {![info exists activity_of($key)]} {
                error "no activity for $key in $activity"
            }
            set_activity $name/$pin {*}$activity_of($key)
        }
    }
    set unset {}
    foreach name [concat $cells $apb_cells] {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            if {[$pin is_pwr_gnd]} {
                continue
            }
            if {[lindex [get_property $pin activity] 2] ne "user"} {
                lappend unset [get_full_name $pin]
            }
        }
    }
    if {[llength $unset] > 0} {
        error "[llength $unset] tree cell pins without an activity, first [lindex $unset 0]"
    }
}

# ---------------------------------------------------------------------------
# Power of each cell
# ---------------------------------------------------------------------------

# Switching power is split into wire and pin parts by the capacitances of
# the net, and checked against half C V^2 times the net's transition rate.
# Supply of the typical library
set supply 1.80
array set cell_power {}
if {$corner eq $power_corner} {
    foreach name [concat $cells $apb_cells] {
        set inst [get_cells $name]
        if {[$inst liberty_cell] eq "NULL"} {
            error "no Liberty cell for $name"
        }
        set figures [sta::instance_power $inst $scene]
        if {[llength $figures] != 4} {
            error "no power figure for $name"
        }
        foreach figure $figures {
            if {![string is double -strict $figure] || $figure != $figure} {
                error "power of $name is '$figures'"
            }
        }
        lassign $figures internal switching leakage total
        set load [expr {$cell_pin_cap($name) + $cell_wire_cap($name)}]
        set wire_share [expr {$load > 0 ? $cell_wire_cap($name) / $load : 0.0}]
        set expected [expr {0.5 * $load * 1e-12 * $supply * $supply * [lindex $net_activity($name) 0]}]
        set cell_power($name) [list [expr {$internal * 1e3}] [expr {$switching * $wire_share * 1e3}] \
            [expr {$switching * (1 - $wire_share) * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
            [expr {$expected * 1e3}]]
    }
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

proc power_table {handle port members_of_tree} {
    global cell_level cell_loads cell_pin_cap cell_wire_cap cell_slew cell_power corner power_corner
    line $handle ""
    line $handle "POWER $port tree by level"
    line $handle [format "%-5s %5s %-11s %-20s %8s %8s %8s %9s %9s %9s %9s %9s" level cells fanout load_pf \
        pin_pf wire_pf slew_ns internal_mw wire_mw pin_mw leak_mw total_mw]
    set max_level 0
    foreach name $members_of_tree {
        set max_level [expr {max($max_level, $cell_level($name))}]
    }
    set sums [lrepeat 9 0.0]
    for {set level 1} {$level <= $max_level} {incr level} {
        set members {}
        foreach name $members_of_tree {
            if {$cell_level($name) == $level} {
                lappend members $name
            }
        }
        if {[llength $members] == 0} {
            continue
        }
        set loads {}
        set fanouts {}
        set masters {}
        set pin_sum 0.0
        set wire_sum 0.0
        set worst 0.0
        set level_power [lrepeat 6 0.0]
        foreach name $members {
            lappend fanouts $cell_loads($name)
            lappend loads [expr {$cell_pin_cap($name) + $cell_wire_cap($name)}]
            lappend masters [short_master $name]
            set pin_sum  [expr {$pin_sum + $cell_pin_cap($name)}]
            set wire_sum [expr {$wire_sum + $cell_wire_cap($name)}]
            set worst [expr {max($worst, $cell_slew($name))}]
            if {$corner eq $power_corner} {
                set level_power [lmap sum $level_power value $cell_power($name) {expr {$sum + $value}}]
            }
        }
        if {$corner eq $power_corner} {
            lassign $level_power internal wire pin leakage total
            set power_text [format "%9.3f %9.3f %9.3f %9.4f %9.3f" $internal $wire $pin $leakage $total]
        } else {
            set power_text [format "%9s %9s %9s %9s %9s" - - - - -]
        }
        line $handle [format "%-5d %5d %-11s %-20s %8.3f %8.3f %8.3f %s" $level [llength $members] \
            [spread $fanouts] [spread $loads 4] $pin_sum $wire_sum $worst $power_text]
        line $handle "      masters: [count_words $masters]"
        set sums [lmap sum $sums value [list [llength $members] $pin_sum $wire_sum {*}$level_power] {
            expr {$sum + $value}
        }]
    }
    lassign $sums count pin_sum wire_sum internal wire pin leakage total expected
    if {$corner eq $power_corner} {
        set power_text [format "%9.3f %9.3f %9.3f %9.4f %9.3f" $internal $wire $pin $leakage $total]
    } else {
        set power_text [format "%9s %9s %9s %9s %9s" - - - - -]
    }
    line $handle [format "%-5s %5d %-11s %-20s %8.3f %8.3f %8s %s" all [format %.0f $count] "" "" \
        $pin_sum $wire_sum "" $power_text]
    return [lrange $sums 3 end]
}

set totals [dict create]
foreach port $tree_ports {
    dict set totals $port [power_table $power_file $port [dict get $tree_cells $port]]
}
line $power_file ""
line $power_file "Fan-out is min/mean/max of the input pins each cell drives, load the pin and wire capacitance of its"
line $power_file "output net (min/mean/max, then the level's sums of each), slew the worst output slew."
if {$corner ne $power_corner} {
    line $power_file "Power is given at the $power_corner corner only."
}

# ---------------------------------------------------------------------------
# Totals against the timer's report
# ---------------------------------------------------------------------------

# Every tree cell's row of report_power is summed and compared with the sum
# of the levels, and the switching power with half C V^2 of every net.
if {$corner eq $power_corner} {
    line $power_file ""
    line $power_file [format "POWER %-38s %10s %10s %10s %10s" "totals (mW)" internal switching leakage total]
    set failed {}
    foreach port $tree_ports {
        set members [dict get $tree_cells $port]
        set report_file $out_dir/power_$port.txt
        report_power -instances [get_cells $members] -digits 9 > $report_file
        set rows 0
        set reported [lrepeat 4 0.0]
        set handle [open $report_file]
        while {[gets $handle text] >= 0} {
            if {[llength $text] == 5 && [string is double -strict [lindex $text 0]]} {
                incr rows
                set reported [lmap sum $reported value [lrange $text 0 3] {expr {$sum + $value * 1e3}}]
            }
        }
        close $handle
        lassign [dict get $totals $port] internal wire pin leakage total expected
        line $power_file [format "POWER %-38s %10.3f %10.3f %10.4f %10.3f" "$port tree, sum of the levels" \
            $internal [expr {$wire + $pin}] $leakage $total]
        lassign $reported report_internal report_switching report_leakage report_total
        line $power_file [format "POWER %-38s %10.3f %10.3f %10.4f %10.3f" "$port tree, report_power ($rows cells)" \
            $report_internal $report_switching $report_leakage $report_total]
        line $power_file [format "POWER %-38s %10s %10.3f" "$port tree, half C V^2 on the nets" "" $expected]
        if {$rows != [llength $members]} {
            lappend failed "$port: report_power gave $rows rows for [llength $members] cells"
        }
        if {abs($report_total - $total) > 1e-4 * max($total, 1e-3)} {
            lappend failed "$port: levels sum to $total mW, report_power to $report_total mW"
        }
        if {abs($expected - $wire - $pin) > 1e-3 * max($wire + $pin, 1e-3)} {
            lappend failed "$port: switching $wire + $pin mW, half C V^2 gives $expected mW"
        }
    }
    set clock_total 0.0
    foreach port $tree_ports {
        set clock_total [expr {$clock_total + [lindex [dict get $totals $port] 4]}]
    }
    line $power_file [format "POWER %-38s %10s %10s %10s %10.3f" "both trees" "" "" "" $clock_total]
    if {[llength $failed] > 0} {
        foreach text $failed {
            line $power_file "POWER FAIL $text"
        }
        close $power_file
        error "power totals disagree: [lindex $failed 0]"
    }
}
close $power_file
