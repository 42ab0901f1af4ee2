# ----------------------------------------------------------------------------
# 5_2_route.tcl  Detailed route, antenna rounds and fill
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $mode_sdc($repair_mode)
unset_case_analysis [get_pins $repair_free_pins]
source $layer_rc_script
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_2_route_drc.rpt

# ---------------------------------------------------------------- antennas
# Each round of diodes is routed again, which reruns the router's first
# passes over the whole die.
set antenna_rounds 0
while {[check_antennas -report_file $build_dir/5_2_antennas.txt] > 0} {
    if {$antenna_rounds >= $antenna_round_limit} {
        error "route: antenna violations left after $antenna_rounds rounds"
    }
    repair_antennas $antenna_cell
    detailed_placement
    source flow/supply.tcl
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/5_2_route_drc.rpt
    incr antenna_rounds
}

# ---------------------------------------------------------------- fill
# Fill cells carry only the rails, so they go in after routing.  Decap
# cells would break Metal1 spacing (M1.b).
filler_placement $fill_cells
source flow/supply.tcl
check_placement -verbose

write_db $build_dir/5_2_route.odb
