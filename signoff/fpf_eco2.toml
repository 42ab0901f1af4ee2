# ----------------------------------------------------------------------------
# fpf_eco2.toml  Sign-off configuration of change 1.2 of fpf, on the layout of 1.1
# ----------------------------------------------------------------------------

include  = ["signoff/fpf_eco2.limits.toml", "signoff/fpf_eco2_frozen.toml"]
design   = "build/fpf_eco2/src/design.json"
# At 65,000 cells every tool gets twice its usual time.
patience = 2

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fpf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpf_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fpf_bist.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ---------------------------------------------------------------- scan
# The chains exist only in the layout.  Held inactive, every scan
# flip-flop loads D and the SCAN_OUT word reads the SCAN_IN word, as in the
# RTL, so the netlists compare in functional mode.
[[inserted]]
hold   = { "u_test.u_scan_enable_link.u_cell/A" = 0, "u_test.gen_chain*.u_link.u_cell/A" = 0 }
stage  = "layout"
reason = "the layout flow stitches 16 scan chains into the SCAN_OUT links and drives every SE pin from the scan enable link"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.req_toggle_q", "u_regs.req_seen_q"]
reason = "request and acknowledge toggles, each through a two-flop fpf_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.req_write_q", "u_regport.req_addr_q", "u_regport.req_wdata_q"]
reason = "request words held on the reg_clk side from the request toggle until the acknowledge returns, read on clk only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_hold_q"]
to     = ["u_regport.rdata_q"]
reason = "read data held on the clk side from the acknowledge toggle on, taken on reg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_rst_n"]
to     = ["u_regport.u_reg_reset_sync.stage1_q", "u_regs.u_reg_reset_sync.stage1_q"]
reason = "reg_rst_n enters each domain as data through a two-flop fpf_sync, which clears the handshake synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_regport.u_core_reset_sync.stage1_q"]
reason = "rst_n enters the reg_clk domain as data through a two-flop fpf_sync, which clears the port's handshake synchronously"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_access.stage1_q", "u_reset_sync_access.stage2_q",
          "u_reset_sync_core.stage1_q", "u_reset_sync_core.stage2_q"]
modes  = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizers of clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan mode the core reset synchronizer is bypassed, so rst_n reaches the chained flip-flops directly, as the test controller needs"

# ---------------------------------------------------------------- power
# The stress run gives the activity, and the ten TopMetal2 taps of the
# floorplan feed the grid.  Tap centres from build/fpf/2_5_supply_taps.txt.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2",  402.36, 1223.50], ["TopMetal2", 1217.08, 1223.50], ["TopMetal2", 2031.80, 1223.50],
               ["TopMetal2",  809.72,    5.00], ["TopMetal2", 1624.44,    5.00]]
sources.VSS = [["TopMetal2",  819.72, 1223.50], ["TopMetal2", 1634.44, 1223.50],
               ["TopMetal2",  412.36,    5.00], ["TopMetal2", 1227.08,    5.00], ["TopMetal2", 2041.80,    5.00]]

# ---------------------------------------------------------------- decks
# The kit's extra rules take 30 minutes on this die against 12 for the main
# rules, so the regular runs leave them out.  make drc-extra runs them in a
# run of its own, recorded as run R07 in runs/.
[decks]
extra_rules = false

# ---------------------------------------------------------------- files
[files]
synth = "build/fpf_eco2/1_synth.v"
def   = "build/fpf_eco2/6_final.def"
gds   = "build/fpf_eco2/6_final.gds"

# ---------------------------------------------------------------- change bounds
# Change 1.2 adds one AND gate for each of the 16 bits of reg_rdata between
# its register and its output buffer, and two inverters that drive them with
# port_ready, and moves or removes no cell: 18 cells, and 35 nets whose pins
# change (18 new, the 16 register outputs and the NAND of the synchronized
# resets), each with a fifth more for repair.
[[goal]]
figure = "cells_moved"
max    = 0.0

[[goal]]
figure = "cells_added"
max    = 22.0

[[goal]]
figure = "cells_removed"
max    = 0.0

# the change's own nets with a fifth more, and as many again for
# neighbouring nets that the router moves to make room
[[goal]]
figure = "nets_rerouted"
max    = 84.0
