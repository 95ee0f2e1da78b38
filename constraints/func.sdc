# ===========================================================================
# func.sdc : functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 10.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Operation holds test_mode low, so both resets are released through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Operation holds scan_en low, so every register loads its functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
