# ----------------------------------------------------------------------------
# singular_cone16.ys  Outputs that the fit engine's singular flag reaches
# ----------------------------------------------------------------------------

read_verilog -sv cells.v
read_slang --top fpf_engine -j 1 --single-unit --ignore-timing fpf_clock_gate.sv fpf_engine.sv
prep -top fpf_engine
flatten
opt_clean

# No output but res_fit_ok depends on singular_q
select -assert-none o:* w:res_fit_ok %d %ci* w:singular_q %i

# res_fit_ok itself does depend on it
select -assert-any w:res_fit_ok %ci* w:singular_q %i
