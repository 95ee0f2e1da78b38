# ===========================================================================
# stitch.tcl : scan chains by clock and location
# ===========================================================================

# Sourced by place.tcl after the first global placement.

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock of every scan flip-flop
# ---------------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set clk_flops  {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    switch $port {
        clk     { lappend clk_flops  [list $inst $x $y] }
        pclk    { lappend pclk_flops [list $inst $x $y] }
        default { error "scan flip-flop [$inst getName] has no clock port ($port)" }
    }
}
puts [format "STITCH clk flip-flops   %7d" [llength $clk_flops]]
puts [format "STITCH pclk flip-flops  %7d" [llength $pclk_flops]]

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# Bands of scan_band height, alternating west and east, so a chain runs as a
# meander. Direction 1 takes the bands from south to north, -1 the reverse.
proc meander {flops direction} {
    global scan_band
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {$scan_band * $dbu}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$direction * int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A chain climbs the west half of its strip and comes back down the east
# half, so both its ends lie near the scan pins on the south edge.
proc u_turn {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    return [concat [meander [lrange $sorted 0 [expr {$half - 1}]] 1] \
                   [meander [lrange $sorted $half end] -1]]
}

# The clk flip-flops are cut into strips of equal count from west to east,
# one strip a chain.
set clk_chains [expr {$scan_chains - 1}]
set sorted [lsort -integer -index 1 $clk_flops]
set per_chain [expr {int(ceil([llength $sorted] / double($clk_chains)))}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [u_turn $strip]
}
lappend chains [u_turn $pclk_flops]

# No chain may end on a synchronizer's first stage: the last other flop is
# moved to the end instead.
set fixed {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp $sync_first_stage [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "a scan chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set tail [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $tail]]
    }
    lappend fixed $chain
}
set chains $fixed

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that only drove a net which lost its last load.
proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
            foreach load [$other getITerms] {
                if {[$load isInputSignal]} {
                    return
                }
            }
            if {[llength [$other getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead $input
    }
}

# Every scan port gets a buffer of its own, as every other port has one.
proc port_buffer {name input} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    return $output
}

set chain 0
foreach flops $chains {
    set previous [port_buffer "scan_in_buffer_$chain" [port_net "scan_in\[$chain\]"]]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low. The tie is removed and the last flip-flop
    # drives the port through its buffer.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect [port_buffer "scan_out_buffer_$chain" $previous]
    if {$tied ne "NULL"} {
        remove_dead $tied
    }

    set length 0
    set previous_inst ""
    foreach inst $flops {
        if {$previous_inst ne ""} {
            lassign [$inst getLocation] x1 y1
            lassign [$previous_inst getLocation] x0 y0
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous_inst $inst
    }
    puts [format "STITCH chain %2d  %6d flip-flops  %8.0f um  ends on %s" $chain [llength $flops] \
        [expr {$length / double([$block getDbUnitsPerMicron])}] [[lindex $flops end] getName]]
    incr chain
}
global_connect
