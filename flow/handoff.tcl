# ===========================================================================
# handoff.tcl : abstract and netlists of the final layout
# ===========================================================================

source flow/settings.tcl
set handoff_dir [setting HANDOFF_DIR build/handoff]
file mkdir $handoff_dir

read_db $out_dir/6_final.odb

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer in use is blocked over the whole die, and the supply pins and
# met5 obstructions are checked and completed afterwards.
write_abstract_lef -bloat_occupied_layers $handoff_dir/shp_abstract.lef

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $handoff_dir/shp.v

# Decap cells stay in the netlist with supplies, since they hold devices that
# layout versus schematic counts.
write_verilog -include_pwr_gnd -remove_cells [list $tap_cell sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2] \
    $handoff_dir/shp_pg.v
