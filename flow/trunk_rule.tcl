# ===========================================================================
# trunk_rule.tcl : routing rule and drivers of the clock trunk nets
# ===========================================================================

# ---------------------------------------------------------------------------
# Rule on the trunk nets
# ---------------------------------------------------------------------------

# Every clock net above the leaves is routed at twice the width and spacing
# on the clock layers, for current margin over the product's life. The tree
# builder's cells stay as built: raising 253 of them to clkbuf_16 after the
# build doubled the placed skew, from 0.60 to 1.13 ns. Each later stage
# sources this file again, which gives the rule to trunk nets made since and
# leaves the rest as they are.
set ndr_layers [string map {- :} $clock_layers]
if {[$block findNonDefaultRule $trunk_ndr] eq "NULL"} {
    create_ndr -name $trunk_ndr -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
}
set trunk_nets 0
set ruled      0
foreach entry [clock_networks {clk pclk}] {
    lassign $entry net leaf
    if {$leaf} {
        continue
    }
    incr trunk_nets
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_ndr} {
        assign_ndr -ndr $trunk_ndr -net [$net getName]
        # The router took wide trunk wires down to met1 and met2, where the rule
        # has no width, so the nets are held to the clock layers but for pin access.
        set_net_routing -layers $clock_layers [get_nets [$net getName]]
        incr ruled
    }
}
puts "TRUNK nets with the $trunk_ndr rule: $trunk_nets, given it now: $ruled"

# ---------------------------------------------------------------------------
# Spacing to the supply grid
# ---------------------------------------------------------------------------

# The router keeps the rule's spacing from other signal wires but only the
# layer's own from supply wires, so trunk ends and turns can stop short of a
# strap or a via pad. Supply wires are taken as a DEF path reads, their ends
# extended by half their width. A trunk piece narrower than the rule, and
# one below the clock layers that is no pin-access stub, are faults too.
proc trunk_supply_faults {} {
    global trunk_ndr clock_layers
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set rule  [$block findNonDefaultRule $trunk_ndr]
    set bin   [expr {10 * [$block getDbUnitsPerMicron]}]

    lassign [split $clock_layers -] bottom top
    set layers {}
    set active 0
    foreach layer [$tech getLayers] {
        if {[$layer getName] eq $bottom} {
            set active 1
        }
        if {$active && [$layer getType] eq "ROUTING"} {
            set layer_rule [$rule getLayerRule $layer]
            dict set layers [$layer getName] [list [$layer_rule getWidth] [$layer_rule getSpacing]]
        }
        if {[$layer getName] eq $top} {
            break
        }
    }

    set supply [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || ![dict exists $layers [[$box getTechLayer] getName]]} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {$x1 - $x0 >= $y1 - $y0} {
                    set half [expr {($y1 - $y0) / 2}]
                    set x0 [expr {$x0 - $half}]
                    set x1 [expr {$x1 + $half}]
                } else {
                    set half [expr {($x1 - $x0) / 2}]
                    set y0 [expr {$y0 - $half}]
                    set y1 [expr {$y1 + $half}]
                }
                set name [[$box getTechLayer] getName]
                for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                        dict lappend supply "$name $bx $by" [list $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
    }

    set faults {}
    set shape [odb::dbShape]
    set walk  [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set net_rule [$net getNonDefaultRule]
        if {$net_rule eq "NULL" || [$net_rule getName] ne $trunk_ndr || [$net getWire] eq "NULL"} {
            continue
        }
        $walk begin [$net getWire]
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set name [[$shape getTechLayer] getName]
            if {![dict exists $layers $name]} {
                # A trunk wire below the clock layers is allowed only as a
                # pin-access stub; any longer piece is routed again
                if {[[$shape getTechLayer] getType] eq "ROUTING" &&
                    ![pin_access_stub $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    lappend faults [list [$net getName] $name layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }
            lassign [dict get $layers $name] width spacing
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            if {min($x1 - $x0, $y1 - $y0) < $width} {
                if {![pin_access_stub $net $x0 $y0 $x1 $y1]} {
                    lappend faults [list [$net getName] $name width $x0 $y0 $x1 $y1]
                }
                continue
            }
            for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
                for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
                    if {![dict exists $supply "$name $bx $by"]} {
                        continue
                    }
                    foreach box [dict get $supply "$name $bx $by"] {
                        lassign $box sx0 sy0 sx1 sy1
                        if {max($sx0 - $x1, $x0 - $sx1, $sy0 - $y1, $y0 - $sy1) < $spacing} {
                            lappend faults [list [$net getName] $name spacing {*}$box]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $faults]
}

# A narrow piece on a clock layer is allowed only as a short way into a pin,
# at most 5 um long and ending within 5 um of a cell or port of the net.
proc pin_access_stub {net x0 y0 x1 y1} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set stub [expr {5 * $dbu}]
    if {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {($y1 - $y0) / 2}]
        set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
    } else {
        set half [expr {($x1 - $x0) / 2}]
        set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
    }
    lassign $ends ax ay bx by
    if {abs($bx - $ax) + abs($by - $ay) > $stub} {
        return 0
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
        foreach {x y} $ends {
            set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
            if {$distance <= $stub} {
                return 1
            }
        }
    }
    return 0
}

# Signal nets whose global route on the clock layers runs through the gcell
# of a narrow trunk piece
proc nets_through {pieces skip} {
    set block [ord::get_db_block]
    set found [dict create]
    if {[llength $pieces] == 0} {
        return {}
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $skip [$net getName]] >= 0 || [$net getWire] eq "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach piece $pieces {
                lassign $piece layer x0 y0 x1 y1
                if {[[$guide getLayer] getName] in {met3 met4} && [$box xMin] <= $x1 && [$box xMax] >= $x0 &&
                    [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                    dict set found [$net getName] 1
                }
            }
        }
    }
    return [dict keys $found]
}

# Each supply shape that a trunk wire comes too near gets a routing
# obstruction over it, wider by the rule's spacing less the layer's, and the
# trunk net is routed again first, so that the layer's spacing to the
# obstruction is the rule's to the supply. Where a trunk wire had to narrow
# instead, the signal nets routed through that gcell make way. Elsewhere
# signal wires keep the layer's spacing to the supply.
proc repair_trunk_spacing {route_args} {
    global trunk_ndr trunk_repair_rounds
    set block  [ord::get_db_block]
    set tech   [[ord::get_db] getTech]
    set rule   [$block findNonDefaultRule $trunk_ndr]
    set rounds 0
    set obstructions {}
    set faults [trunk_supply_faults]
    puts "TRUNK faults after routing: [llength $faults]"
    while {[llength $faults] > 0 && $rounds < $trunk_repair_rounds} {
        incr rounds
        set nets   [dict create]
        set narrow {}
        foreach fault $faults {
            lassign $fault net_name layer_name kind x0 y0 x1 y1
            dict set nets $net_name 1
            set layer  [$tech findLayer $layer_name]
            if {$kind eq "layer"} {
                # Routed again with a new seed, with no obstruction, since
                # the net may need that layer for a short pin access
                continue
            }
            if {$kind eq "width"} {
                # A narrow piece is a patch that the router drew where the
                # wide wire does not fit, here beside a macro's edge: the
                # spot is closed to the next routing, as a spacing fault's is
                lappend narrow [list $layer_name $x0 $y0 $x1 $y1]
                set margin [[$rule getLayerRule $layer] getSpacing]
                lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] \
                    [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
                continue
            }
            set margin [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] \
                [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
        set others [nets_through $narrow [dict keys $nets]]
        foreach net_name [concat [dict keys $nets] $others] {
            odb::dbWire_destroy [[$block findNet $net_name] getWire]
        }
        detailed_route {*}$route_args -first_nets [dict keys $nets] -or_seed $rounds
        set faults [trunk_supply_faults]
        puts "TRUNK round $rounds: [dict size $nets] trunk nets and [llength $others] others routed again, faults left: [llength $faults]"
    }
    foreach fault $faults {
        puts "TRUNK left: $fault"
    }

    # The obstructions lie over supply wires, which the checker would count
    # as shorts, and only this routing needs them.
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    return [llength $faults]
}
