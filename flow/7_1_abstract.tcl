# ----------------------------------------------------------------------------
# 7_1_abstract.tcl  LEF abstract of the routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db $build_dir/6_final.odb

# Every layer in use is closed over the whole die, and the pins, the ten
# TopMetal2 supply taps among them, stay open.
write_abstract_lef -bloat_occupied_layers $::env(FPF_HANDOFF)/fpf.lef
