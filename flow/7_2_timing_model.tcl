# ----------------------------------------------------------------------------
# 7_2_timing_model.tcl  Liberty view and SPEF of one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set handoff_dir $::env(FPF_HANDOFF)
set corner      $::env(FPF_CORNER)
set views_sdc   $::env(FPF_VIEWS_SDC)

# ---------------------------------------------------------------- corner
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.  The SRAM has no -40 C view, so its fast
# corner is the -55 C one.
set sram_corner [string map {m40C m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
read_db $build_dir/6_final.odb

# ---------------------------------------------------------------- constraints
# The functional constraints without set_driving_cell, which would count the
# slow library's input buffer into every arc of the view.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# The kit's extraction rules hold one model, so every corner gets the same
# parasitics under its own name.
source $layer_rc_script
set_thread_count $thread_count
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/fpf_$corner.spef
read_spef $handoff_dir/fpf_$corner.spef

# ---------------------------------------------------------------- view
write_timing_model -library_name fpf_$corner -cell_name fpf $handoff_dir/fpf_$corner.lib

puts [format "%-16s setup worst slack %8.3f ns, hold worst slack %8.3f ns" $corner \
          [worst_slack -max] [worst_slack -min]]
