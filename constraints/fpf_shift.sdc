# ----------------------------------------------------------------------------
# fpf_shift.sdc  Scan shift mode
# ----------------------------------------------------------------------------

set clk_period 40.0

# ---------------------------------------------------------------- test controls
# Scan mode high bypasses the reset synchronizers and opens the functional
# clock gates' test enables, so shift paths are timed on the root gate alone.
set_case_analysis 1 [get_pins {u_test.scan_mode_q$_DFF_PP0_/Q}]
# Scan enable high selects the scan input of every chained flop.
set_case_analysis 1 [get_pins {u_test.scan_enable_q$_DFF_PP0_/Q}]

source constraints/fpf_clocks.sdc
