# ===========================================================================
# sram_drive.tcl : a driver buffer beside every SRAM input pin
# ===========================================================================

# Returns 1 where a net is driven by a cell without inputs (a tie cell), so
# that it never switches.
proc tied_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                return 0
            }
        }
        return 1
    }
    return 0
}

# Input signal pins of every block master, other than the clock pins that
# its timing view names, as {macro iterm} pairs. A pin on a tied net is left
# out and counted in the second element of the result.
proc sram_input_pins {} {
    set block [ord::get_db_block]
    set pins  {}
    set tied  {}
    foreach macro [$block getInsts] {
        set master [$macro getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            set lib_pins [get_lib_pins -quiet "*/[$master getName]/$name"]
            if {[llength $lib_pins] == 0} {
                error "sram_drive: no timing view for [$master getName]/$name"
            }
            if {[get_property [lindex $lib_pins 0] is_register_clock]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "sram_drive: [$macro getName]/$name is not connected"
            }
            if {[tied_net $net]} {
                lappend tied [list $macro $iterm]
                continue
            }
            lappend pins [list $macro $iterm]
        }
    }
    return [list $pins $tied]
}

# Rows as {y_min y_max x_min x_max site_width orientation}
proc row_table {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return $rows
}

# Spans of the fixed cells (taps) in each row, by the row's lower edge
proc fixed_spans {rows} {
    set height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set spans  [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            dict lappend spans $y [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

# Nearest free site (lower-left corner in dbu, and the row's orientation)
# to a pin for a cell of the given width, within reach dbu of it in x and
# y. The rows stop short of every macro by its halo, so a site on them lies
# outside the macros.
proc nearest_site {rows spans x y width reach} {
    set best ""
    set best_cost ""
    foreach row $rows {
        lassign $row y_min y_max x_min x_max site orient
        set dy [expr {abs(($y_min + $y_max) / 2 - $y)}]
        if {$dy > $reach || $x_max - $x_min < $width || $x_max < $x - $reach || $x_min > $x + $reach} {
            continue
        }
        set taken {}
        if {[dict exists $spans $y_min]} {
            foreach span [dict get $spans $y_min] {
                if {[lindex $span 1] > $x - $reach - $width && [lindex $span 0] < $x + $reach + $width} {
                    lappend taken $span
                }
            }
        }
        set ideal [expr {$x_min + $site * round(double($x - $width / 2 - $x_min) / $site)}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            set found 0
            foreach left [lsort -unique -integer [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]]] {
                if {$left < $x_min || $left + $width > $x_max} {
                    continue
                }
                set free 1
                foreach span $taken {
                    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {!$free} {
                    continue
                }
                set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $left $y_min $orient]
                    set best_cost $cost
                }
                set found 1
            }
            if {$found} {
                break
            }
        }
    }
    return $best
}

# Puts one buffer of the given cell in front of every SRAM input pin, on
# the nearest free site to the pin, so that it alone drives the pin. Each
# buffer is fixed (FIRM) before the other cells are legalised, so that they
# give way to it, and it and its output net are kept from repair, so that
# repair buffers go in front of it. Returns the new instances.
proc place_sram_drivers {cell} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set width  [[[ord::get_db] findMaster $cell] getWidth]
    lassign [sram_input_pins] pins tied
    if {[llength $pins] == 0} {
        error "sram_drive: no SRAM input pin found"
    }
    set rows  [row_table]
    set spans [fixed_spans $rows]
    set drivers {}
    foreach entry $pins {
        lassign $entry macro iterm
        set pin_name [[$iterm getMTerm] getName]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "sram_drive: [$macro getName]/$pin_name has no shape"
        }
        # Where the nearby rows are full, the search widens
        set site ""
        foreach reach {30 60 120 240 480} {
            set site [nearest_site $rows $spans $x $y $width [expr {$reach * $dbu}]]
            if {$site ne ""} {
                break
            }
        }
        if {$site eq ""} {
            error "sram_drive: no free site near [$macro getName]/$pin_name"
        }
        lassign $site site_x site_y orient
        set name [regsub -all {[^A-Za-z0-9]+} "sram_drive_[$macro getName]_$pin_name" _]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$macro getName]/$pin_name"] \
            -location [list [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]] \
            -buffer_name $name -net_name $name]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus FIRM
        dict lappend spans $site_y [list $site_x [expr {$site_x + $width}]]
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        lappend drivers $inst
    }
    puts [format "PLACE sram drivers %d of %s, %d tied pins left without one" \
        [llength $drivers] $cell [llength $tied]]
    return $drivers
}

# The drivers of the layout, found by the SRAM pin each one drives, as
# {driver macro iterm} triples.
proc sram_drivers {} {
    set found {}
    foreach entry [lindex [sram_input_pins] 0] {
        lassign $entry macro iterm
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        lappend found [list $driver $macro $iterm]
    }
    return $found
}

# One line per macro: its drivers, their cell, and the longest distance
# (um, pin centre to pin centre) from a driver to its SRAM pin, with the
# pins whose driver stands further than reach um.
proc report_sram_drivers {prefix cell reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set macros [dict create]
    foreach entry [sram_drivers] {
        lassign $entry driver macro iterm
        set name [$macro getName]
        if {![dict exists $macros $name]} {
            dict set macros $name [list 0 0 0.0 {}]
        }
        lassign [dict get $macros $name] count others longest far
        incr count
        if {$driver eq "" || [[$driver getMaster] getName] ne $cell} {
            incr others
            dict set macros $name [list $count $others $longest $far]
            continue
        }
        set output ""
        foreach driver_pin [$driver getITerms] {
            if {[$driver_pin isOutputSignal]} {
                set output $driver_pin
            }
        }
        lassign [$output getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        set longest [expr {max($longest, $distance)}]
        if {$distance > $reach} {
            lappend far [format "%s %.0f" [[$iterm getMTerm] getName] $distance]
        }
        dict set macros $name [list $count $others $longest $far]
    }
    dict for {name figures} $macros {
        lassign $figures count others longest far
        puts [format "%s sram %-40s pins %3d  other drivers %2d  longest %6.1f um  beyond %.0f um: %s" \
            $prefix $name $count $others $longest $reach [expr {[llength $far] ? [join $far {, }] : "none"}]]
    }
}

# Puts a buffer of the given cell in front of each SRAM driver whose input
# slew is over the limit, beside it. The drivers stand at the macros, often
# far from the logic, and the design's slew limit alone lets their inputs
# reach 1 ns. The buffer and its output net are kept from repair as well,
# so that a repair cannot size it down or put a slower cell after it.
# Returns the number of buffers added.
proc repair_sram_driver_inputs {limit cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set added 0
    foreach entry [sram_drivers] {
        lassign $entry driver macro iterm
        if {$driver eq "" || ![$driver isDoNotTouch]} {
            continue
        }
        set input [get_pins [$driver getName]/A]
        set slew  [get_property $input slew_max]
        if {$slew eq "" || $slew <= $limit || [[[$driver findITerm A] getNet] isDoNotTouch]} {
            continue
        }
        lassign [$driver getLocation] x y
        set name [regsub {^sram_drive_} [$driver getName] sram_feed_]
        # The driver's own mark stops a buffer before its input, so it is
        # lifted for the insertion alone.
        unset_dont_touch [get_cells [$driver getName]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $input \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name $name]
        set_dont_touch [get_cells [$driver getName]]
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        incr added
    }
    return $added
}
