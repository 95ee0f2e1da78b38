# ===========================================================================
# handoff_extract.tcl : parasitics of the final layout at one corner
# ===========================================================================

source flow/settings.tcl
set handoff_dir [setting HANDOFF_DIR build/handoff]
set corner      $::env(HANDOFF_CORNER)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $out_dir/6_final.def

# The technology LEF gives no via resistance, so each via layer gets the
# kit's figure for one cut, in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set rules [dict create slow $rcx_rules_slow typical $rcx_dir/rules.openrcx.sky130A.nom.calibre fast $rcx_rules_fast]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rules $corner]
write_spef $handoff_dir/shp_$corner.spef
