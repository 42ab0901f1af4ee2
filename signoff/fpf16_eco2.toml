# ----------------------------------------------------------------------------
# fpf16_eco2.toml  Sign-off configuration of change 2.2 of fpf16, on the layout of 2.1
# ----------------------------------------------------------------------------

include  = ["signoff/fpf16_eco2.limits.toml", "signoff/fpf16_eco2_frozen.toml"]
design   = "build/fpf16_eco2/src/design.json"
# At about 80,000 cells every tool gets twice its usual time.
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
# floorplan feed the grid.  Tap centres from build/fpf16/2_5_supply_taps.txt, which the change keeps.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2",  440.68, 1336.90], ["TopMetal2", 1332.04, 1336.90], ["TopMetal2", 2223.40, 1336.90],
               ["TopMetal2",  886.36,    5.00], ["TopMetal2", 1777.72,    5.00]]
sources.VSS = [["TopMetal2",  896.36, 1336.90], ["TopMetal2", 1787.72, 1336.90],
               ["TopMetal2",  450.68,    5.00], ["TopMetal2", 1342.04,    5.00], ["TopMetal2", 2233.40,    5.00]]

# ---------------------------------------------------------------- decks
# The kit's extra rules run in a run of their own (make drc-extra), as for
# the release.
[decks]
extra_rules = false

# ---------------------------------------------------------------- files
[files]
synth = "build/fpf16_eco2/1_synth.v"
def   = "build/fpf16_eco2/6_final.def"
gds   = "build/fpf16_eco2/6_final.gds"
