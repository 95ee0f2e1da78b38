# Cavelo-SHP sign-off limits, from the specification

kind = "block"
kit  = "sky130hd"

# Ceiling: twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3.0

# Corners
# Setup closes on the aged slow library, hold at the fast corner
[[corner]]
name = "ss_100C_1v60_aged"
role = "slow"
rc   = "max"
lib  = ["build/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib"]

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

[timing]
max_slew_ns  = 1.0
max_delay_ns = 10.0

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface
[[timing.port]]
name      = ["run_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Macro power for static IR drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# Latency, and the row clear of the built two lanes (160 x 64 / 2)
[[goal]]
figure = "bench_max_closure_latency_cycles"
max    = 180

[[goal]]
figure = "bench_max_row_clear_cycles"
max    = 5120

# Outline at RTL freeze: 56% starting utilization gives a core of
# 3,850.7 x 1,925.8 um and a die of 3,891.1 x 1,969.3 um (7.663 mm2)
[[goal]]
figure = "die_area_um2"
max    = 7740000

# Power on the workload run, final netlist with parasitics: 271.6 mW at
# release 1.2, about 78 mW of it in the 14 SRAMs. The goal takes 10% off the
# whole, 14% off the standard cells, from the clock tree and from registers
# that are clocked while their value holds. The clock and register shares are
# recorded without a bound.
[[goal]]
figure = "power_mw"
max    = 245

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"
