# ----------------------------------------------------------------------------
# eco16_3_database.tcl  Database of the spliced route, checked whole
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/5_2_route.def
set_thread_count $thread_count
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- checks
# No antenna diode may be added, since every base layer is frozen, so
# antenna violations are only counted here.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_2_route_drc.rpt
set antennas [check_antennas -report_file $build_dir/eco16_antennas.txt]
set changed [llength [lsearch -all -inline -not [split [string trim [read [open $build_dir/eco16_nets.txt]]] "\n"] "#*"]]

set report [open $build_dir/eco16_route.txt w]
puts $report "Change $::env(FPF_CHANGE) routed on the $::env(FPF_BASE) layout"
puts $report [format "  %-36s %8d" "nets new or with changed pins" $changed]
puts $report [format "  %-36s %8d" "router violations" [regexp -all -line {^violation type} [read [open $build_dir/5_2_route_drc.rpt]]]]
puts $report [format "  %-36s %8d" "antenna violations" $antennas]
close $report
puts [read [open $build_dir/eco16_route.txt]]

write_db $build_dir/5_2_route.odb
