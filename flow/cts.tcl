# ===========================================================================
# cts.tcl : clock trunk, trees, SRAM leaves and timing repair
# ===========================================================================

source flow/settings.tcl
set stage_in         3_place.odb
set clock_tree_built 0
source flow/load.tcl
source flow/clock_nets.tcl
source flow/capture.tcl
source flow/report.tcl

# ---------------------------------------------------------------------------
# Trunk from the clk pin to the die centre
# ---------------------------------------------------------------------------

# The port's buf_4 drives only the clkbuf_16 beside the pin. A repeater at
# mid-trunk splits the long wire so that no segment drives much more than
# 0.2 pF, and the root buffer at the die centre feeds the tree.
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x    [expr {[[$block getCoreArea] xMin] / double($dbu) + $trunk_pin_offset}]
set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set trunk {}
set net [get_nets -of_objects [get_ports clk]]
foreach {name x y} [list clk_pin_buffer $pin_x $pin_y \
                         clk_trunk_repeater [expr {($pin_x + $centre_x) / 2.0}] [expr {($pin_y + $centre_y) / 2.0}] \
                         clk_root_buffer $centre_x $centre_y] {
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -location [list $x $y] \
        -buffer_name $name -net_name ${name}_out]
    lappend trunk $buffer
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set_dont_touch $trunk
set root_net [get_full_name $net]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own. Their clock
# pins are taken off until the register tree stands, and then each joins the
# leaf of its capture registers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach port {0 1} {
            set iterm [$inst findITerm clk$port]
            lappend sram_pins [list $inst $port [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -root_buf $trunk_cell -buf_list $clock_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none {*}[setting CTS_ARGS ""]

# ---------------------------------------------------------------------------
# SRAM leaves
# ---------------------------------------------------------------------------

# Each macro clock pin joins the leaf that clocks most of its port's capture
# registers, and the rest of them move to that leaf too. Capture registers
# behind a clock gate stay on their gated leaf, and the pin then takes the
# ungated leaf whose driver is nearest to it.
proc leaf_driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] dx dy
            return [expr {abs($dx - $x) + abs($dy - $y)}]
        }
    }
    return 1e12
}

set ungated_leaves [dict create]
foreach entry [clock_networks clk 0] {
    lassign $entry net leaf
    if {$leaf} {
        dict set ungated_leaves [$net getName] $net
    }
}

foreach entry $sram_pins {
    lassign $entry macro port clock
    set pin   [$macro findITerm clk$port]
    set votes [dict create]
    set same  {}
    foreach capture [capture_registers $macro $port] {
        set register [lindex $capture 0]
        set leaf [[$register findITerm CLK] getNet]
        if {[dict exists $ungated_leaves [$leaf getName]]} {
            dict incr votes [$leaf getName]
            lappend same $register
        }
    }
    if {[dict size $votes] > 0} {
        set best ""
        dict for {name count} $votes {
            if {$best eq "" || $count > [dict get $votes $best]} {
                set best $name
            }
        }
        set leaf [$block findNet $best]
        foreach register $same {
            set clock [$register findITerm CLK]
            if {[$clock getNet] ne $leaf} {
                $clock disconnect
                $clock connect $leaf
            }
        }
        set shared "shares"
    } else {
        lassign [$pin getAvgXY] found x y
        set leaf ""
        set nearest 1e12
        foreach candidate [dict values $ungated_leaves] {
            set distance [leaf_driver_distance $candidate $x $y]
            if {$distance < $nearest} {
                set nearest $distance
                set leaf $candidate
            }
        }
        set shared "nearest"
    }
    $pin connect $leaf

    # The leaf now reaches the macro pin a few hundred um away, so its
    # driver takes the strongest clock buffer.
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster $sram_leaf_cell]
        }
    }
    puts [format "CTS sram %-36s clk%d %-8s leaf %s" [$macro getName] $port $shared [$leaf getName]]
}

# ---------------------------------------------------------------------------
# Small clocks
# ---------------------------------------------------------------------------

# The tree builder may leave a clock of ten registers or fewer without a
# tree, so a leaf driven straight by a port or a clock gate gets a buffer.
foreach entry [clock_networks {clk pclk}] {
    lassign $entry net leaf
    if {!$leaf} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver eq "" || [regexp {dlclkp} [$driver getName]]} {
        set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        insert_buffer -buffer_cell $small_clock_cell -net [get_nets [$net getName]] \
            -buffer_name ${name}_leaf -net_name ${name}_leaf
        puts "CTS leaf buffer on [$net getName]"
    }
}

# ---------------------------------------------------------------------------
# Trunk routing rule
# ---------------------------------------------------------------------------

# Every clock net above the leaves is routed at twice the width and spacing
# on the clock layers, for current margin over the product's life. The tree
# builder sizes these drivers for the slew at the registers alone, and some
# left 0.47 ns on their long wires, so each becomes the strongest buffer.
create_ndr -name $trunk_ndr -width [list $clock_layers *2] -spacing [list $clock_layers *2]
set trunk_nets 0
set upsized    0
foreach entry [clock_networks {clk pclk}] {
    lassign $entry net leaf
    if {$leaf} {
        continue
    }
    assign_ndr -ndr $trunk_ndr -net [$net getName]
    incr trunk_nets
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]] &&
            [[$driver getMaster] getName] ne $trunk_cell} {
            $driver swapMaster [[ord::get_db] findMaster $trunk_cell]
            incr upsized
        }
    }
}
puts "CTS trunk nets with the $trunk_ndr rule: $trunk_nets, drivers upsized: $upsized"

# ---------------------------------------------------------------------------
# Timing repair behind the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_stage cts-tree

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage cts

write_db $out_dir/4_cts.odb
