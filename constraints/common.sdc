# ===========================================================================
# common.sdc : constraints shared by the func and shift modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock margins
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# Propagated latencies once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Boundary drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they carry twice the derate of the standard cells.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# Run input, west edge
set run_inputs [get_ports {run_valid run_data[*]}]
set_input_delay  {*}$core_outside -max 4.0 $run_inputs
set_input_delay  {*}$core_outside -min 0.0 $run_inputs
set_output_delay {*}$core_outside -max 4.0 [get_ports run_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports run_ready]
# The end-word gate makes run_ready depend within the cycle on run_valid,
# run_data[24] and run_data[25] (Cavelo-SHP Interfaces, section 2.3). These
# budgets time that arc as a path from an input to an output: 10 - 4.0 - 4.0
# - 0.3 = 1.7 ns at the aged slow corner, and 0.05 ns of hold against the
# minimum budgets of 0.0. No other input reaches an output within the cycle.

# Descriptor output, east edge
set desc_outputs [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$core_outside -max 5.0 [get_ports desc_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports desc_ready]
set_output_delay {*}$core_outside -max 5.0 $desc_outputs
set_output_delay {*}$core_outside -min 0.0 $desc_outputs

# APB slave, north edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan, south edge: chains 0 to 14 and scan_en on clk, chain 15 on pclk
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_delay [expr {0.25 * [get_property [get_clocks clk] period]}]
set apb_scan_delay  [expr {0.25 * [get_property [get_clocks pclk] period]}]

set_input_delay  {*}$core_outside -max $core_scan_delay [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0.0              [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0              [get_ports $core_scan_outputs]
set_input_delay  {*}$apb_outside  -max $apb_scan_delay  [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside  -min 0.0              [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside  -max $apb_scan_delay  [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside  -min 0.0              [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# Exceptions
# ---------------------------------------------------------------------------
# Core to APB: status crosses through two-flop synchronizers. Bound every path to one core period with latency
# ignored, because the clocks are unrelated, and cut its hold check, which has no meaning between them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB to core: configuration crosses the same way and gets the same bound and hold cut.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous. Bound their paths to the reset synchronizers, and in shift to every
# register, to one core period, and cut hold because their release has no clock to hold against.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
