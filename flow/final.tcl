# ===========================================================================
# final.tcl : fill, decap and the final database
# ===========================================================================

source flow/settings.tcl
set stage_in         5_3_eco.odb
set clock_tree_built 1
source flow/load.tcl
source flow/clock_nets.tcl
source flow/report.tcl

# The site kept free on each side of a tie cell gets a fill cell, which has
# no poly, so that no decap cell lands there and breaks npc.2.
set fill_one  [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site_step [$fill_one getWidth]

# A tie cell at the end of a row has no site beside it on that side
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box yMin] [$box xMin] [$box xMax]]
}
proc inside_row {row_spans x y width} {
    foreach span $row_spans {
        lassign $span row_y row_left row_right
        if {$row_y == $y && $x >= $row_left && $x + $width <= $row_right} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    foreach {side fill_x} [list left [expr {$x - $site_step}] right [expr {$x + $width}]] {
        if {![inside_row $row_spans $fill_x $y $site_step]} {
            continue
        }
        set fill [odb::dbInst_create $block $fill_one "TIE_FILL_${side}_[$inst getId]"]
        $fill setOrient [$inst getOrient]
        $fill setLocation $fill_x $y
        $fill setPlacementStatus PLACED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

# Decap cells take the larger gaps and fill cells the rest. Neither has
# metal above met1 rails, so the routed wires stay as they are.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/6_final.v

extract_corners 6_final
report_stage final
