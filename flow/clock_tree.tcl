# ===========================================================================
# clock_tree.tcl : H-tree, taps and local trees of clk
# ===========================================================================

# Sourced by cts.tcl once the entry segment ends at the die centre (root_net).
# The clk tree is placed here, and the tree builder only builds pclk.

set tree_cells {}
set tree_taps  {}

proc tree_um {value} {
    return [expr {round($value * $::dbu)}]
}

# A tree cell centred on x y, driven by in_net, clamped into the core
proc tree_buffer {name x y in_net {cell ""}} {
    global block tree_cells tree_cell
    if {$cell eq ""} {
        set cell $tree_cell
    }
    set master [[ord::get_db] findMaster $cell]
    set core   [$block getCoreArea]
    set inst   [odb::dbInst_create $block $master $name]
    set lx [expr {min(max([tree_um $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set ly [expr {min(max([tree_um $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {$in_net ne ""} {
                $iterm connect $in_net
            }
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $out
        }
    }
    lappend tree_cells $name
    return $out
}

# The point at distance s along the L-shaped way from x0 y0 to x1 y1, which
# runs along x first
proc tree_along {x0 y0 x1 y1 s} {
    set dx [expr {abs($x1 - $x0)}]
    if {$s <= $dx} {
        return [list [expr {$x0 + ($x1 >= $x0 ? $s : -$s)}] $y0]
    }
    set rest [expr {$s - $dx}]
    return [list $x1 [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]]
}

# A branch from x0 y0 to x1 y1: a cell at its start and repeaters at equal
# steps of at most tree_segment; returns the net that arrives at x1 y1
proc tree_wire {name x0 y0 x1 y1 net} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps  [expr {max(1, int(ceil($length / $::tree_segment)))}]
    for {set step 0} {$step < $steps} {incr step} {
        lassign [tree_along $x0 $y0 $x1 $y1 [expr {double($step) / $steps * $length}]] x y
        set net [tree_buffer ${name}_$step $x $y $net]
    }
    return $net
}

# A node of the H-tree at x y serving box; axes lists the splits still to come
# The two halves of box along axis, with their centres
proc tree_halves {box axis} {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
        set middle [expr {($x0 + $x1) / 2.0}]
        set boxes  [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    } else {
        set middle [expr {($y0 + $y1) / 2.0}]
        set boxes  [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    }
    set result {}
    foreach child $boxes {
        lassign $child cx0 cy0 cx1 cy1
        lappend result $child [expr {($cx0 + $cx1) / 2.0}] [expr {($cy0 + $cy1) / 2.0}]
    }
    return $result
}

# Forks whose short branches share one cell (the second version of the tree)
proc tree_fork_shared {name net x y box axes} {
    global tree_taps tree_segment tree_tap_cell
    if {[llength $axes] == 0} {
        lappend tree_taps [list [tree_buffer ${name}_tap $x $y $net $tree_tap_cell] $box]
        return
    }
    set halves [tree_halves $box [lindex $axes 0]]
    set length 0.0
    foreach {child cx cy} $halves {
        set length [expr {$length + abs($cx - $x) + abs($cy - $y)}]
    }
    # Two short levels in one: an H of wire on one cell reaches the four
    # quarters where its wire fits one segment
    if {[llength $axes] >= 2} {
        set quarters {}
        set total $length
        foreach {child cx cy} $halves {
            set inner [tree_halves $child [lindex $axes 1]]
            foreach {grandchild gx gy} $inner {
                set total [expr {$total + abs($gx - $cx) + abs($gy - $cy)}]
            }
            lappend quarters {*}$inner
        }
        if {$total <= $tree_segment} {
            set out [tree_buffer ${name}_h $x $y $net]
            set side 0
            foreach {grandchild gx gy} $quarters {
                tree_fork ${name}q$side $out $gx $gy $grandchild [lrange $axes 2 end]
                incr side
            }
            return
        }
    }
    if {$length <= $tree_segment} {
        # Both short branches hang on one cell at the node
        set out [tree_buffer ${name}_f $x $y $net]
        set side 0
        foreach {child cx cy} $halves {
            tree_fork ${name}$side $out $cx $cy $child [lrange $axes 1 end]
            incr side
        }
    } else {
        set side 0
        foreach {child cx cy} $halves {
            set out [tree_wire ${name}${side}_w $x $y $cx $cy $net]
            tree_fork ${name}$side $out $cx $cy $child [lrange $axes 1 end]
            incr side
        }
    }
}

# The last H-tree cell of a branch as the tap of its region: the cell and
# its net take the tap's names, so that the region's cells hang one stage
# nearer the pin
proc tree_take_tap {name net} {
    global block tree_cells
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    set index [lsearch -exact $tree_cells [$inst getName]]
    $inst rename ${name}_tap
    $net rename ${name}_tap_out
    set tree_cells [lreplace $tree_cells $index $index ${name}_tap]
    return $net
}

proc tree_fork {name net x y box axes} {
    global tree_taps tree_segment tree_tap_cell tree_split_forks tree_tap_at_node
    if {!$tree_split_forks} {
        tree_fork_shared $name $net $x $y $box $axes
        return
    }
    if {[llength $axes] == 0} {
        if {$tree_tap_at_node} {
            lappend tree_taps [list [tree_take_tap $name $net] $box]
        } else {
            lappend tree_taps [list [tree_buffer ${name}_tap $x $y $net $tree_tap_cell] $box]
        }
        return
    }
    set halves [tree_halves $box [lindex $axes 0]]
    # Every branch has a cell of its own at the node. Where the two levels
    # below are short, the node's cells reach the four quarters directly.
    if {[llength $axes] >= 2} {
        set quarters {}
        set longest  0.0
        foreach {child cx cy} $halves {
            foreach {grandchild gx gy} [tree_halves $child [lindex $axes 1]] {
                lappend quarters $grandchild $gx $gy
                set longest [expr {max($longest, abs($gx - $x) + abs($gy - $y))}]
            }
        }
        if {$longest <= $tree_segment / 2.0} {
            set side 0
            foreach {grandchild gx gy} $quarters {
                set out [tree_wire ${name}q${side}_w $x $y $gx $gy $net]
                tree_fork ${name}q$side $out $gx $gy $grandchild [lrange $axes 2 end]
                incr side
            }
            return
        }
    }
    set side 0
    foreach {child cx cy} $halves {
        set out [tree_wire ${name}${side}_w $x $y $cx $cy $net]
        tree_fork ${name}$side $out $cx $cy $child [lrange $axes 1 end]
        incr side
    }
}

# The tap whose box holds x y, else the nearest one
proc tree_tap_of {x y} {
    global tree_taps
    set best ""
    set best_distance 1e12
    foreach tap $tree_taps {
        lassign $tap net box
        lassign $box x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
        set distance [expr {$dx + $dy}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

proc tree_iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc tree_is_gate {inst} {
    return [regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]
}

proc tree_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# The band of the registers and the H-tree over it
# ---------------------------------------------------------------------------

set root_db     [$block findNet $root_net]
set register_ys {}
set root_sinks  {}
foreach iterm [$root_db getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lappend root_sinks $iterm
}
foreach entry [clock_networks clk] {
    lassign $entry net leaf
    if {!$leaf} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {sram} [[[$iterm getInst] getMaster] getName]]} {
            lappend register_ys [lindex [tree_iterm_xy $iterm] 1]
        }
    }
}
set register_ys [lsort -real $register_ys]
set count [llength $register_ys]
set band_y0 [lindex $register_ys [expr {int($count * $tree_band_share)}]]
set band_y1 [lindex $register_ys [expr {int($count * (1.0 - $tree_band_share)) - 1}]]
# The H-tree is centred on the die, where the trunk ends, and its band is
# made symmetric about the centre line
set half    [expr {max($centre_y - $band_y0, $band_y1 - $centre_y)}]
set core    [$block getCoreArea]
set band    [list [expr {[$core xMin] / double($dbu)}] [expr {$centre_y - $half}] [expr {[$core xMax] / double($dbu)}] [expr {$centre_y + $half}]]
lassign $band band_x0 band_y0 band_x1 band_y1
puts [format "TREE band of the registers x %.1f to %.1f um, y %.1f to %.1f um, %d register clock pins" \
    $band_x0 $band_x1 $band_y0 $band_y1 $count]
set start_net $root_db
tree_fork clk_tree_ $start_net $centre_x $centre_y $band $tree_axes
puts "TREE cells [llength $tree_cells], taps [llength $tree_taps], axes $tree_axes, segment $tree_segment um"

# ---------------------------------------------------------------------------
# Local trees below the taps
# ---------------------------------------------------------------------------

# Load of a group of items {handle x y cap}: its pins and a Steiner estimate
# of its wire at tree_wire_cap pF/um
proc tree_load {items width height} {
    global tree_wire_cap
    set count  [llength $items]
    set length [expr {$width + $height + 0.6 * sqrt($count * $width * $height)}]
    set load   [expr {$length * $tree_wire_cap}]
    foreach item $items {
        set load [expr {$load + [lindex $item 3]}]
    }
    return $load
}

# Splits items at the median of their longer side until each group holds at
# most limit items within span um and its load is at most load pF
proc tree_split {items limit load {span 1e9}} {
    if {[llength $items] == 0} {
        return {}
    }
    set xs [lsort -real [lmap item $items {lindex $item 1}]]
    set ys [lsort -real [lmap item $items {lindex $item 2}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] < 2 ||
        ([llength $items] <= $limit && max($width, $height) <= $span && [tree_load $items $width $height] <= $load)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit $load $span] \
                   [tree_split [lrange $sorted $half end] $limit $load $span]]
}

# Estimated load of each group, the largest of a level
proc tree_largest_load {groups} {
    set largest 0.0
    foreach items $groups {
        if {[llength $items] == 0} {
            continue
        }
        set xs [lsort -real [lmap item $items {lindex $item 1}]]
        set ys [lsort -real [lmap item $items {lindex $item 2}]]
        set largest [expr {max($largest, [tree_load $items [expr {[lindex $xs end] - [lindex $xs 0]}] \
            [expr {[lindex $ys end] - [lindex $ys 0]}]])}]
    }
    return $largest
}

# Input capacitance of a clock pin, from the aged library's values
proc tree_pin_cap {iterm} {
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    if {[regexp {sram} $name]} {
        return 0.0069
    }
    if {[regexp {clkbuf_16$} $name]} {
        return 0.0075
    }
    if {[regexp {dlclkp_4$} $name]} {
        return 0.0040
    }
    return 0.0020
}

proc tree_centroid {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

proc tree_input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($pin eq "A" || $pin eq "CLK")} {
            return $iterm
        }
    }
    return ""
}

# A driver for one group: a buffer, or for a gated group a copy of its gate
# (the gate itself for the first group). Returns the driver's clock input as
# an item for the level above.
proc tree_driver {name items gate} {
    global block tree_cells leaf_cell gate_cell gate_used gate_copies gate_copy_of
    lassign [tree_centroid $items] x y
    if {$gate eq ""} {
        set net  [tree_buffer $name $x $y "" $leaf_cell]
        set inst [$block findInst $name]
    } else {
        set original [$block findInst $gate]
        if {![dict exists $gate_used $gate]} {
            dict set gate_used $gate 1
            set inst $original
            $inst swapMaster [[ord::get_db] findMaster $gate_cell]
            set output [tree_output_iterm $inst]
            set net [$output getNet]
        } else {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] $name]
            incr gate_copies
            dict set gate_copy_of $name $gate
            set net [odb::dbNet_create $block ${name}_clk]
            $net setSigType CLOCK
            foreach pin [$inst getITerms] {
                set mterm [[$pin getMTerm] getName]
                if {[$pin isOutputSignal]} {
                    $pin connect $net
                } elseif {$mterm ne "CLK"} {
                    set source [[$original findITerm $mterm] getNet]
                    if {$source ne "NULL"} {
                        $pin connect $source
                    }
                }
            }
        }
        set master [$inst getMaster]
        $inst setLocation [expr {[tree_um $x] - [$master getWidth] / 2}] [expr {[tree_um $y] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend tree_cells [$inst getName]
    }
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    set input [tree_input_iterm $inst]
    if {[$input getNet] ne "NULL" && $gate eq ""} {
        $input disconnect
    }
    return [list $input $x $y [tree_pin_cap $input]]
}

set domains     [dict create]
set gate_used   [dict create]
set gate_copy_of [dict create]
set gate_copies 0
set leaf_count  0
set mid_count   0

# Sinks by tap and by clock domain: the ungated pins, and the registers of
# each gate on the root net
foreach iterm $root_sinks {
    set inst [$iterm getInst]
    if {[tree_is_gate $inst]} {
        foreach load [[[tree_output_iterm $inst] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [tree_iterm_xy $load] x y
                dict lappend domains [list [[tree_tap_of $x $y] getName] [$inst getName]] [list $load $x $y [tree_pin_cap $load]]
            }
        }
        $iterm disconnect
    } else {
        lassign [tree_iterm_xy $iterm] x y
        dict lappend domains [list [[tree_tap_of $x $y] getName] ""] [list $iterm $x $y [tree_pin_cap $iterm]]
        $iterm disconnect
    }
}

set largest [dict create leaf 0.0 middle 0.0 upper 0.0 tap 0.0]
proc tree_note_load {level groups} {
    upvar #0 largest largest
    dict set largest $level [expr {max([dict get $largest $level], [tree_largest_load $groups])}]
}

# Leaves, then a middle cell or a copy of the register group's gate
set tops [dict create]
foreach tap $tree_taps {
    set tap_name [[lindex $tap 0] getName]
    set middle {}
    set plain  {}
    dict for {key items} $domains {
        lassign $key owner gate
        if {$owner ne $tap_name} {
            continue
        }
        # A small gated group takes copies of its gate as its leaves, which
        # the middle cells drive beside the ungated leaves
        if {$gate ne "" && [llength $items] <= $gate_leaf_pins} {
            set groups [tree_split $items $gate_leaf_pins $gate_leaf_load]
            tree_note_load leaf $groups
            foreach group $groups {
                lappend plain [tree_driver ${tap_name}_gate_leaf$leaf_count $group $gate]
                incr leaf_count
            }
            continue
        }
        set leaves {}
        set groups [tree_split $items $leaf_size $leaf_load $leaf_span]
        tree_note_load leaf $groups
        foreach group $groups {
            lappend leaves [tree_driver ${tap_name}_leaf$leaf_count $group ""]
            incr leaf_count
        }
        if {$gate eq ""} {
            set plain [concat $plain $leaves]
            continue
        }
        set groups [tree_split $leaves $gate_fanout $gate_load]
        tree_note_load middle $groups
        foreach group $groups {
            lappend middle [tree_driver ${tap_name}_gate$mid_count $group $gate]
            incr mid_count
        }
    }
    set groups [tree_split $plain $mid_fanout $mid_load]
    tree_note_load middle $groups
    foreach group $groups {
        lappend middle [tree_driver ${tap_name}_mid$mid_count $group ""]
        incr mid_count
    }
    if {[llength $middle] > 0} {
        dict set tops $tap_name $middle
    }
}

# Upper levels, as many under every tap as the fullest tap needs, so that
# every clock pin lies the same number of cells below its tap
set upper_levels 0
while {1} {
    set fits 1
    dict for {tap_name items} $tops {
        if {[llength [tree_split $items $tap_fanout $tap_load]] > $tap_copies} {
            set fits 0
        }
    }
    if {$fits || $upper_levels >= 4} {
        break
    }
    incr upper_levels
    dict for {tap_name items} $tops {
        set upper  {}
        set groups [tree_split $items $upper_fanout $upper_load]
        tree_note_load upper $groups
        foreach group $groups {
            lappend upper [tree_driver ${tap_name}_upper$mid_count $group ""]
            incr mid_count
        }
        dict set tops $tap_name $upper
    }
}
# A tap whose load is too much for one cell gets copies of the cell beside
# it, each driving a group of the cells below
set tap_copy_count 0
dict for {tap_name items} $tops {
    set tap_net  [$block findNet $tap_name]
    set tap_inst ""
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tap_inst [$iterm getInst]
        }
    }
    set feed   [[tree_input_iterm $tap_inst] getNet]
    set groups [tree_split $items $tap_fanout $tap_load]
    tree_note_load tap $groups
    set first 1
    foreach group $groups {
        if {$first} {
            set first 0
            set net $tap_net
        } else {
            # Beside the tap, so that the H-tree's net sees no more wire
            set box [$tap_inst getBBox]
            set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set net [tree_buffer ${tap_name}_copy$tap_copy_count $x $y $feed $tree_tap_cell]
            incr tap_copy_count
        }
        foreach item $group {
            [lindex $item 0] connect $net
        }
    }
}
puts "TREE tap copies $tap_copy_count"

puts "TREE upper levels below every tap: $upper_levels"
puts [format "TREE largest estimated loads: leaf %.3f pF, middle %.3f pF, upper %.3f pF, tap %.3f pF" \
    [dict get $largest leaf] [dict get $largest middle] [dict get $largest upper] [dict get $largest tap]]
puts "TREE local trees: leaves $leaf_count (gate copies $gate_copies), middle cells $mid_count"

# ---------------------------------------------------------------------------
# Branches without a load
# ---------------------------------------------------------------------------

# The H-tree puts a tap in every region of the band, and a region that holds
# no clock pin left its tap driving nothing: four in release 1.3, three of
# them over the line and record memories at the west end of the band and
# one near the east end with no register in it. Such a tap is removed, and
# then every tree cell above it whose output drives nothing once its branch
# is gone, up to the cell that still drives another branch. No clock pin
# changes its number of stages, since a removed branch reached none. The
# cell above drives one branch fewer, so its other branches arrive a little
# earlier; the routed balance (specification, section 6.2) takes that up.
proc tree_load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {__diode_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc tree_prune {} {
    global block tree_cells gate_used
    set removed {}
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach name $tree_cells {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set net [[tree_output_iterm $inst] getNet]
            if {$net ne "NULL" && [tree_load_count $net] > 0} {
                lappend kept $name
                continue
            }
            # A gate of the design is never removed, since the netlist would
            # then differ from the RTL
            if {[dict exists $gate_used $name]} {
                error "TREE clock gate $name of the design drives nothing"
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            lappend removed $name
            set changed 1
        }
        set tree_cells $kept
    }
    return $removed
}

# The nets of removed taps are gone, so the taps are named first
set tap_names [lmap tap $tree_taps {[lindex $tap 0] getName}]
set removed [tree_prune]
set removed_taps {}
set kept_taps {}
foreach tap $tree_taps tap_net $tap_names {
    set tap_inst [string range $tap_net 0 end-4]
    if {[lsearch -exact $removed $tap_inst] >= 0} {
        lappend removed_taps $tap_inst
    } else {
        lappend kept_taps $tap
    }
}
set tree_taps $kept_taps
puts "TREE cells without a load removed: [llength $removed] ([llength $removed_taps] taps without a clock pin in their region: [lsort $removed_taps])"
puts "TREE cells [llength $tree_cells], taps [llength $tree_taps]"
set_dont_touch $tree_cells

# The pclk gates are copied into groups of their registers, each copy a
# leaf, and the tree builder builds the pclk tree to them and the ungated
# registers from the pin, so that it balances both
set pclk_net [[$block findBTerm pclk] getNet]
foreach iterm [$pclk_net getITerms] {
    if {![$iterm isInputSignal] || ![tree_is_gate [$iterm getInst]]} {
        continue
    }
    set inst  [$iterm getInst]
    set items {}
    foreach load [[[tree_output_iterm $inst] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [tree_iterm_xy $load] x y
            lappend items [list $load $x $y [tree_pin_cap $load]]
        }
    }
    foreach group [tree_split $items $gate_leaf_pins $gate_leaf_load] {
        set copy [tree_driver pclk_gate_leaf$leaf_count $group [$inst getName]]
        [lindex $copy 0] connect $pclk_net
        incr leaf_count
    }
}
set tree_build_nets [list [$pclk_net getName]]

# Every gate copy takes its original's enable and test enable: each of its
# signal inputs but the clock must sit on the net of its original's pin.
set copy_faults 0
dict for {copy gate} $gate_copy_of {
    set original [$block findInst $gate]
    foreach iterm [[$block findInst $copy] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || $pin eq "CLK" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set source [$original findITerm $pin]
        set want   [expr {$source eq "NULL" || [$source getNet] eq "NULL" ? "" : [[$source getNet] getName]}]
        set have   [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        if {$have ne $want || $have eq ""} {
            puts "TREE gate copy $copy pin $pin on net '$have', its original $gate on '$want'"
            incr copy_faults
        }
    }
}
if {$copy_faults > 0} {
    error "TREE $copy_faults gate copy pins off their original's nets"
}
puts "TREE gate copies [dict size $gate_copy_of]: enable and test enable on the nets of their originals"
