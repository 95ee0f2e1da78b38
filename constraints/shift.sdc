# ===========================================================================
# shift.sdc : scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift holds test_mode high, so the reset pins drive the registers directly and scan controls them.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so registers load their scan inputs and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
