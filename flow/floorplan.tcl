# ===========================================================================
# floorplan.tcl : outline, macro rows, channel blockages and pins
# ===========================================================================

source flow/settings.tcl

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline from the netlist area
# ---------------------------------------------------------------------------

# Every flip-flop is counted at the area of its scan equivalent, which
# scan.tcl swaps in after the floorplan.
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix base]} {
        set twin [$db findMaster ${prefix}s$base]
        if {$twin ne "NULL"} {
            set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
            set scan_extra [expr {$scan_extra + $twin_area - $area}]
            set area $twin_area
            incr flops
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# The rows must clear the line memory by the macro spacing and still fit,
# so the outline grows wider than 2:1 where the netlist is small.
set bank_master [$db findMaster $master_bank]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set line_master [$db findMaster $master_line]
set line_width  [expr {[$line_master getWidth] / double($dbu)}]
set row_length  [expr {6 * $bank_width + 5 * $macro_spacing}]
set row_offset  [expr {$side_channel + max($row_start_x, $line_width + $macro_spacing)}]

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {max(sqrt($core_target * $aspect), $row_offset + $row_length + $side_channel)}]
set core_width  [expr {$site_width * ceil($core_width / $site_width)}]
set core_height [expr {$row_height * round($core_target / $core_width / $row_height)}]
set die_width   [expr {$core_width + 2 * $die_margin_x}]
set die_height  [expr {$core_height + 2 * $die_margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_mid [expr {($core_y0 + $core_y1) / 2.0}]
set core_area_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

puts [format "FLOORPLAN flip-flops           %8d" $flops]
puts [format "FLOORPLAN cell area, scan      %12.1f um2 (scan adds %.1f)" $cell_area $scan_extra]
puts [format "FLOORPLAN macro area           %12.1f um2" $macro_area]
puts [format "FLOORPLAN die                  %8.2f x %.2f um" $die_width $die_height]
puts [format "FLOORPLAN core                 %8.2f x %.2f um, aspect %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]
puts [format "FLOORPLAN utilization          %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

# Moves a macro so that its top lands in the routing window above a multiple
# of the SRAM step. Direction 1 moves it up and -1 down.
proc sram_bottom {bottom height direction} {
    global sram_step sram_top_low sram_top_high mfg_grid
    set target [expr {($sram_top_low + $sram_top_high) / 2.0}]
    set top    [expr {$bottom + $height}]
    set step   [expr {floor(($top - $target) / $sram_step)}]
    set new_top [expr {$step * $sram_step + $target}]
    if {$direction > 0 && $new_top < $top - 1e-6} {
        set new_top [expr {$new_top + $sram_step}]
    }
    return [snap [expr {$new_top - $height}] $mfg_grid]
}

set line_macro   {}
set record_macro {}
set hull_macros  {}
set edge_macros  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $master_line} {
        lappend line_macro $inst
    } elseif {$master eq $master_record} {
        lappend record_macro $inst
    } elseif {$master eq $master_bank && [regexp -nocase $hull_pattern $name -> index]} {
        lappend hull_macros [list $index $inst]
    } elseif {$master eq $master_bank && [regexp -nocase $edge_pattern $name -> index]} {
        lappend edge_macros [list $index $inst]
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[llength $line_macro] != 1 || [llength $record_macro] != 1 ||
    [llength $hull_macros] != 4 || [llength $edge_macros] != 8} {
    error "expected 1 line, 1 record, 4 hull and 8 edge macros"
}
set hull_macros [lsort -integer -index 0 $hull_macros]
set edge_macros [lsort -integer -index 0 $edge_macros]

# West zone, a side channel from the west core edge
set west_x      [expr {$core_x0 + $side_channel}]
set line_height [expr {[$line_master getHeight] / double($dbu)}]
set line_y [sram_bottom [expr {$core_mid + $west_gap / 2.0}] $line_height 1]
place_macro -macro_name [[lindex $line_macro 0] getName] -location [list $west_x $line_y] -orientation MX -exact

set record_master [[lindex $record_macro 0] getMaster]
set record_height [expr {[$record_master getHeight] / double($dbu)}]
set record_y [sram_bottom [expr {$core_mid - $west_gap / 2.0 - $record_height}] $record_height -1]
place_macro -macro_name [[lindex $record_macro 0] getName] -location [list $west_x $record_y] -orientation R0 -exact

# North row H0 H1 E0..E3 flipped, south row H2 H3 E4..E7 upright, so that
# port 1 of every bank faces the middle band.
set row_x [expr {$core_x0 + $site_width * ceil($row_offset / $site_width)}]
set east_gap [expr {$core_x1 - ($row_x + $row_length)}]
if {$east_gap < $side_channel} {
    set row_x [snap [expr {$core_x1 - $side_channel - $row_length}] $mfg_grid]
}

set north_y [sram_bottom [expr {$core_y1 - $edge_channel - $bank_height}] $bank_height -1]
set south_y [sram_bottom [expr {$core_y0 + $edge_channel}] $bank_height 1]

set north_row [list [lindex $hull_macros 0 1] [lindex $hull_macros 1 1]]
set south_row [list [lindex $hull_macros 2 1] [lindex $hull_macros 3 1]]
foreach entry [lrange $edge_macros 0 3] {
    lappend north_row [lindex $entry 1]
}
foreach entry [lrange $edge_macros 4 7] {
    lappend south_row [lindex $entry 1]
}

set x $row_x
foreach north $north_row south $south_row {
    place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation MX -exact
    place_macro -macro_name [$south getName] -location [list $x $south_y] -orientation R0 -exact
    set x [snap [expr {$x + $bank_width + $macro_spacing}] $mfg_grid]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "FLOORPLAN macro %-32s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# ---------------------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------------------

# Soft blockages keep logic out of the edge channels and the gaps between
# banks, which carry the port 0 wires. Repair buffers may still go there.
proc soft_blockage {x0 y0 x1 y1} {
    global block dbu core_x0 core_y0 core_x1 core_y1
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

set row_end   [expr {$row_x + $row_length}]
set north_top [expr {$north_y + $bank_height}]
set south_top [expr {$south_y + $bank_height}]
soft_blockage [expr {$row_x - $mouth_depth}] $north_top [expr {$row_end + $mouth_depth}] $core_y1
soft_blockage [expr {$row_x - $mouth_depth}] $core_y0 [expr {$row_end + $mouth_depth}] $south_y

# The pocket above the line memory is closed by the die edge, the north row
# and the line memory, and reaches the rest of the core only through the
# corridor between the line memory and the first bank, whose mouth the two
# macros' corners pinch. Labeling logic placed in the pocket had to cross
# that mouth, which global routing then overflowed, so the pocket holds only
# a band along the line memory's port 0 pins, and the mouth holds no logic.
set line_right [expr {$west_x + $line_width}]
set line_top   [expr {$line_y + $line_height}]
soft_blockage $line_right [expr {$north_y - $mouth_depth}] $row_x [expr {$line_top + $mouth_depth}]
soft_blockage $core_x0 [expr {$line_top + $port_band}] $row_x $core_y1

set x $row_x
set gaps {}
for {set i 0} {$i < 5} {incr i} {
    set gap_x0 [expr {$x + $bank_width}]
    set gap_x1 [expr {$gap_x0 + $macro_spacing}]
    lappend gaps [expr {($gap_x0 + $gap_x1) / 2.0}]
    soft_blockage $gap_x0 [expr {$north_y - $mouth_depth}] $gap_x1 $north_top
    soft_blockage $gap_x0 $south_y $gap_x1 [expr {$south_top + $mouth_depth}]
    set x [snap [expr {$x + $bank_width + $macro_spacing}] $mfg_grid]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc bus {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# West and east pins rise with the bit index from south to north (but for
# run_data[24] and run_data[25], below), north and
# south pins from west to east.
# run_ready stands between run_valid, run_data[24] and run_data[25], the
# inputs of the end-word gate, which is the block's one path from an input
# to an output (Cavelo-SHP Interfaces, section 2.3).
set west_pins  [concat [bus run_data 0 15] rst_n run_valid {run_data[24]} run_ready {run_data[25]} \
    [bus run_data 16 23] [bus run_data 26 31]]
set east_pins  [concat [bus desc_data 0 127] desc_valid desc_ready]
set north_pins [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
    [bus apb_paddr 0 11] [bus apb_pwdata 0 31] [bus apb_prdata 0 31]]
set south_pins [concat test_mode scan_en [bus scan_in 0 15] [bus scan_out 0 15]]

proc place_edge {pins edge start pitch layer} {
    global die_width die_height
    set offset $start
    foreach pin $pins {
        switch $edge {
            west  { set location [list 0 $offset] }
            east  { set location [list $die_width $offset] }
            north { set location [list $offset $die_height] }
            south { set location [list $offset 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set offset [expr {$offset + $pitch}]
    }
}

place_edge $west_pins west [expr {$core_mid - $pin_pitch_h * ([llength $west_pins] - 1) / 2.0}] $pin_pitch_h $pin_layer_h
place_edge $east_pins east [expr {$core_mid - $pin_pitch_h * ([llength $east_pins] - 1) / 2.0}] $pin_pitch_h $pin_layer_h
place_edge $north_pins north [expr {$core_x0 + $apb_pin_start}] $pin_pitch_v $pin_layer_v
place_edge $south_pins south [expr {$core_x0 + $scan_pin_start}] $pin_pitch_v $pin_layer_v

# The clock enters from the south in the macro channel nearest the die
# centre, from where one segment reaches the centre (section 6.1 of the
# specification)
set clock_gap [lindex [lsort -real -command {apply {{a b} {
    set middle [expr {$::die_width / 2.0}]
    expr {abs($a - $middle) < abs($b - $middle) ? -1 : (abs($a - $middle) > abs($b - $middle) ? 1 : 0)}
}}} $gaps] 0]
place_pin -pin_name clk -layer $pin_layer_v -location [list [snap $clock_gap $site_width] 0] -force_to_die_boundary
puts [format "FLOORPLAN clk pin on the south edge at x %.2f um" [snap $clock_gap $site_width]]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place on an edge: $unplaced"
}

# Pin order of the west and east edges, south to north
set order_file [open $out_dir/pin_order.txt w]
puts $order_file [format "%-5s %5s  %-16s %10s" edge index pin y_um]
foreach edge {west east} pins [list $west_pins $east_pins] {
    set index 0
    foreach pin $pins {
        set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $order_file [format "%-5s %5d  %-16s %10.3f" $edge $index $pin $y]
        incr index
    }
}
close $order_file

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
