# ===========================================================================
# load.tcl : libraries, a stage database and the constraints
# ===========================================================================

# Sourced by every stage after placement, with stage_in naming the database
# and clock_tree_built telling the constraints whether clocks are propagated.

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $out_dir/$stage_in
read_sdc $sdc_func

# The flow leaves scan_en free, where the functional mode holds it at 0, so
# that the shift paths from each Q to the next SCD get their hold repair.
# scan_en itself is static in both modes, so its own paths are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# test_mode is left free as well, so that the shift-mode bypass from rst_n
# and presetn through the reset trees is timed and repaired under its
# set_max_delay bound together with the synchronized functional paths.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
