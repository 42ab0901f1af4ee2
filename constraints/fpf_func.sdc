# ----------------------------------------------------------------------------
# fpf_func.sdc  Functional mode
# ----------------------------------------------------------------------------

set clk_period 8.333

# ---------------------------------------------------------------- test controls
# Scan mode low keeps the reset synchronizers in the reset path, the SRAM
# enables live and every clock gate under its functional enable.
set_case_analysis 0 [get_pins {u_test.scan_mode_q$_DFF_PP0_/Q}]
# Scan enable low selects the functional data input of every scan flop.
set_case_analysis 0 [get_pins {u_test.scan_enable_q$_DFF_PP0_/Q}]
# BIST enable low gives the SRAM ports to the line buffer.
set_case_analysis 0 [get_pins {u_bist.bist_enable_q$_DFF_PP0_/Q}]

source constraints/fpf_clocks.sdc
