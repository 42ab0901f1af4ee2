# Chifeng-FPF flying-pixel filter, speed grade fpf16: limits of the specification, for a change to the released layout of 2.1

kind = "block"
kit  = "ihp-sg13g2"

# three engines: about 77,600 standard cells at trial synthesis; this is the ceiling
cells = 155200

[limits]
# 2% per rail at 1.25 times the stress run's power; static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func", "shift", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# ---------------------------------------------------------------- ports
[[timing.port]]
name     = ["pix_in_*"]
modes    = ["func", "shift", "bist"]
input_ns = [0.0, 3.7]
driver   = "sg13g2_buf_2"

[[timing.port]]
name      = ["pix_out_*"]
modes     = ["func", "shift", "bist"]
output_ns = [0.0, 3.3]
load_ff   = 20.0

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# clocks and resets
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20.0

# ---------------------------------------------------------------- goals
# stress run: mean output interval at full input rate, one pixel every 16 cycles
[[goal]]
figure = "bench_cycles_per_pixel"
max    = 16.0

# largest latency in any run, in core clock cycles
[[goal]]
figure = "bench_max_latency_cycles"
max    = 68.0

# every pixel leaves after the same number of cycles
[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0.0

# outline fixed at RTL freeze: 2674.08 x 1341.90 um die, 52% utilization
[[goal]]
figure = "die_area_um2"
min    = 3586000.0
max    = 3591000.0
