# ----------------------------------------------------------------------------
# eco_settings.tcl  Settings of change 1.1 by stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- place
# Neighbours farther than this from the model register do not pull a new
# cell's first place, so the counters' logic stays at the register file.
set eco_reach_um          400
# Buffers of the new reset and scan-enable branches.
set eco_branch_node       sg13g2_buf_4
set eco_branch_leaf       sg13g2_buf_2

# ---------------------------------------------------------------- route
# New paths are repaired to the release's worst setup slack at sign-off
# (0.616 ns), so that the change does not set the block's clock.
set eco_setup_margin      0.60
