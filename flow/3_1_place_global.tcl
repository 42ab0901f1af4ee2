# ----------------------------------------------------------------------------
# 3_1_place_global.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/2_floorplan.odb
read_sdc $mode_sdc(func)
source $layer_rc_script
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- place
set options [list -density $place_density -skip_io]
if {$timing_driven} {
    lappend options -timing_driven
}
if {$routability_driven} {
    lappend options -routability_driven
}
global_placement {*}$options

write_db  $build_dir/3_1_place_global.odb
write_def $build_dir/3_1_place_global.def
write_verilog $build_dir/3_1_place_global.v
