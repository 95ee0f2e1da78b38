# ===========================================================================
# synth.tcl : gatesyn synthesis of shp on the aged slow library
# ===========================================================================

lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The aged library comes first, so its units hold. The SRAM views are the run-time copies that hold every
# input to 0.080 ns in place of the kit's 0.04 ns on address and mask, which no cell meets at aged slow.
read_liberty build/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
read_liberty build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty build/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# Probe, power-domain and spare cells have no use here. Delay and clock cells are left to hold repair and
# the clock tree, scan flops to the scan swap after the floorplan. The design has no latch or three-state
# driver, and its only clock gates are the instantiated sdlclkp cells.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__clkinv_*
    sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__ebufn_*
    sky130_fd_sc_hd__einv*
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Every register of the RTL keeps its own flip-flop with its own polarity, so that sign-off's RTL
# comparison and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Cells are grouped by module for the per-unit report and the layout regions, with logic still optimised
# across module borders.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
# The RTL sets the SRAM models' VERBOSE parameter, which only the kit's Verilog models declare. Reading
# them lets the parameter stand, and the Liberty cells of the same names replace their text.
set sram_models {}
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    lappend sram_models $kit/sky130_sram_macros/verilog/$sram.v
}
read_rtl -top shp -parameter LANES=$lanes {*}$sources {*}$sram_models
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates are kept as instantiated, also where their enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
if {![llength $clock_gates]} {
    error "no instantiated clock gate found"
}
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

# ---------------------------------------------------------------------------
# Synthesis and reports
# ---------------------------------------------------------------------------
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells_by_module.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_check_types -violators  > $out_dir/design_rules.txt
report_self_check              > $out_dir/self_check.txt

write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/shp.v
