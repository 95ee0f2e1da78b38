# ===========================================================================
# timing_model.tcl : Liberty model of the block at one corner
# ===========================================================================

set corner $::env(HANDOFF_CORNER)
source flow/handoff_corner.tcl

# The functional constraints as handed off, without the input driving cells:
# the model would count a driver's delay into every arc, the clock port's
# included, and the chip brings drivers of its own.
file mkdir $handoff_dir/work
set model_sdc $handoff_dir/work/shp_func_${corner}_model.sdc
set sdc_in  [open $handoff_dir/sdc/shp_func_$corner.sdc]
set sdc_out [open $model_sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
read_sdc $model_sdc
read_spef $handoff_dir/shp_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name shp_$corner -cell_name shp $handoff_dir/shp_$corner.lib
