# ----------------------------------------------------------------------------
# fpf.toml  Sign-off configuration of the fpf block
# ----------------------------------------------------------------------------

include = "signoff/fpf.limits.toml"
design  = "design.json"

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

# ---------------------------------------------------------------- files
[files]
synth = "build/fpf/1_synth.v"
def   = "build/fpf/3_place.def"
gds   = "build/fpf/6_final.gds"
