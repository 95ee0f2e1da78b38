# ===========================================================================
# pdn.tcl : taps, power grid and supply pins
# ===========================================================================

source flow/settings.tcl

read_db $out_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# met5 runs to the die edge on both sides, where its ends become the only
# supply pins of the block.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
# The met3 pads of the rail-to-strap stacks sit on a met3 track. Midway
# between two tracks, as placed by default, they left no track past a strap
# on which a wire of the trunk rule keeps its spacing.
add_pdn_connect -grid core -layers {met1 met4} -ongrid met3
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -orient {R0 MX} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# ---------------------------------------------------------------------------
# Supply pins at the met5 strap ends
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach net_name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
                continue
            }
            set y0 [$wire yMin]
            set y1 [$wire yMax]
            if {[$wire xMin] <= [$die xMin]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 [$die xMin] $y0 [expr {[$die xMin] + $pin_length}] $y1
                $pin setPlacementStatus FIRM
                incr ends
            }
            if {[$wire xMax] >= [$die xMax]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 [expr {[$die xMax] - $pin_length}] $y0 [$die xMax] $y1
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts [format "PDN %s pins at met5 strap ends: %d" $net_name $ends]
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $out_dir/2_1_pdn.odb
write_def $out_dir/2_1_pdn.def
