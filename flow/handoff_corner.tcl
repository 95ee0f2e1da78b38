# ===========================================================================
# handoff_corner.tcl : final layout with one corner's libraries
# ===========================================================================

# Sourced by the hand-off scripts with corner set to slow, typical or fast.
# Only that corner is loaded, so no delay of another corner leaks into what
# the session writes.

source flow/settings.tcl
set handoff_dir [setting HANDOFF_DIR build/handoff]

set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty [dict get [dict create slow $slow_lib typical $typical_lib fast $fast_lib] $corner]
foreach lib $sram_libs {
    read_liberty $lib
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $out_dir/6_final.def
read_spef $handoff_dir/shp_$corner.spef

set clock_tree_built 1
