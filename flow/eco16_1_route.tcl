# ----------------------------------------------------------------------------
# eco16_1_route.tcl  Spare cell edits and routing of the changed nets
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set released_dir $::env(FPF_RELEASED)
read_db $released_dir/6_final.odb
set_thread_count $thread_count
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- edits
# The generated edits join the chosen spares and move the changed sinks.
# eco_nets then holds every net whose pins changed.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $build_dir/eco16_edits.tcl

foreach net $eco_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ---------------------------------------------------------------- detailed route
# No antenna diode may be added, since every base layer is frozen, so
# antenna violations are only counted here.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_2_route_drc.rpt
set antennas [check_antennas -report_file $build_dir/eco16_antennas.txt]

set report [open $build_dir/eco16_1_route.txt w]
puts $report "Change 2.1 routed on the 2.0 layout"
puts $report [format "  %-36s %8d" "nets new or with changed pins" [llength $eco_nets]]
puts $report [format "  %-36s %8d" "router violations" [regexp -all -line {^violation type} [read [open $build_dir/5_2_route_drc.rpt]]]]
puts $report [format "  %-36s %8d" "antenna violations" $antennas]
close $report
puts [read [open $build_dir/eco16_1_route.txt]]

write_db $build_dir/5_2_route.odb
