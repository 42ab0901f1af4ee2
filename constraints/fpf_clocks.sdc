# ----------------------------------------------------------------------------
# fpf_clocks.sdc  Clocks, port budgets and crossings of every mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------- reg_clk
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.00 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------- pixel stream
set clk_outside  [at_mean_arrival clk]
set pixel_inputs [get_ports pix_in_*]
set pixel_outputs [get_ports pix_out_*]
set_input_delay  {*}$clk_outside -max 3.7 $pixel_inputs
set_input_delay  {*}$clk_outside -min 0.0 $pixel_inputs
set_output_delay {*}$clk_outside -max 3.3 $pixel_outputs
set_output_delay {*}$clk_outside -min 0.0 $pixel_outputs

# ---------------------------------------------------------------- register port
set reg_outside  [at_mean_arrival reg_clk]
set port_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_outside -max 16.0 $port_inputs
set_input_delay  {*}$reg_outside -min 0.0  $port_inputs
set_output_delay {*}$reg_outside -max 16.0 $port_outputs
set_output_delay {*}$reg_outside -min 0.0  $port_outputs

# ---------------------------------------------------------------- crossings
# Every transfer between the clocks is a toggle through a two-flop
# synchronizer, with the words beside it held until the far side has seen
# the toggle.  The paths are bounded to one period of the faster clock,
# which keeps them shorter than the two cycles that the synchronizer adds,
# and hold has no meaning between unrelated clocks.
set crossing_bound 8.333
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ---------------------------------------------------------------- resets
# Both resets are asserted asynchronously and released through a reset
# synchronizer in their own domain and a two-flop synchronizer in the other,
# so they get the same bound as the crossings and no hold check.  The zero
# input delay on each reset's own clock only makes its paths start there.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0.0 [get_ports reg_rst_n]
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
