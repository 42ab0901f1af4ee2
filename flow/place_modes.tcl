# ----------------------------------------------------------------------------
# place_modes.tcl  Placed timing of one mode
# ----------------------------------------------------------------------------

source flow/settings.tcl

set mode    $::env(FPF_MODE)
set out_dir $::env(FPF_PATHS_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- design
# The slow corner alone, ideal clocks and placement parasitics, on the
# legalized design with its scan flops and clock gates.
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/3_3_place_detail.odb
read_sdc $mode_sdc($mode)
source $layer_rc_script
set_thread_count $thread_count
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ---------------------------------------------------------------- report
set worst [worst_slack -max]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $out_dir/place_$mode.rpt
set report [open $out_dir/place_$mode.txt w]
puts $report [format "%-6s setup worst slack %8.3f ns  total negative slack %10.3f ns" \
                  $mode $worst [total_negative_slack -max]]
close $report
puts [read [open $out_dir/place_$mode.txt]]
