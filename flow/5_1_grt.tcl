# ----------------------------------------------------------------------------
# 5_1_grt.tcl  Global route, repair on routed wires, antennas
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $mode_sdc($repair_mode)
unset_case_analysis [get_pins $repair_free_pins]
source $layer_rc_script
source flow/corner_rc.tcl
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
source flow/supply.tcl
global_route -end_incremental

# ---------------------------------------------------------------- antennas
# Diodes go in on the global routes, before the router fixes its layers.
repair_antennas $antenna_cell
detailed_placement
source flow/supply.tcl
check_placement -verbose
estimate_parasitics -global_routing

# ---------------------------------------------------------------- report
# The congestion report counts the edges over the adjusted capacity.  A
# real overflow stops global_route above.
set places 0
set excess 0
foreach line [split [read [open $build_dir/5_1_congestion.rpt]] \n] {
    if {[regexp {congestion:(\d+)} $line -> over]} {
        incr places
        incr excess $over
    }
}

set report [open $build_dir/5_1_grt.txt w]
puts $report "Global routes, $repair_mode constraints"
puts $report [format "  %-36s %8.3f ns" "setup worst slack" [worst_slack -max]]
puts $report [format "  %-36s %8.3f ns" "setup total negative slack" [total_negative_slack -max]]
foreach scene {slow fast} {
    puts $report [format "  %-36s %8.3f ns" "hold worst slack, $scene" [worst_slack -min -scene $scene]]
}
puts $report [format "  %-36s %8d" "antenna violations" [check_antennas -report_file $build_dir/5_1_antennas.txt]]
puts $report [format "  %-36s %8d" "edges over adjusted capacity" $places]
puts $report [format "  %-36s %8d" "tracks over adjusted capacity" $excess]
close $report
puts [read [open $build_dir/5_1_grt.txt]]

write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide
