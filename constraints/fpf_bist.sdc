# ----------------------------------------------------------------------------
# fpf_bist.sdc  Memory BIST mode
# ----------------------------------------------------------------------------

set clk_period 8.333

# ---------------------------------------------------------------- test controls
# Scan mode low as in functional mode.  The BIST enable is left free, so that
# its own switching paths into the SRAMs' A_BIST_EN are timed at 120 MHz.
set_case_analysis 0 [get_pins {u_test.scan_mode_q$_DFF_PP0_/Q}]

source constraints/fpf_clocks.sdc
