# ----------------------------------------------------------------------------
# 3_3_place_detail.tcl  Electrical repair and legal placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
# A level with spare cells places them after the stitch.
if {$spare_share > 0} {
    read_db $build_dir/3_2_spare_cells.odb
} else {
    read_db $build_dir/3_2_scan_stitch.odb
}
read_sdc $mode_sdc($place_repair_mode)
if {$place_repair_mode eq $repair_mode} {
    unset_case_analysis [get_pins $repair_free_pins]
}
source $layer_rc_script
source flow/corner_rc.tcl
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- repair
# A buffer on every switching port, then buffers for slew, capacitance and
# fanout, on the high-fanout resets and enables above all, then setup
# repair on placement parasitics, before the cells are legalized.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/supply.tcl

# ---------------------------------------------------------------- legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/3_3_place_detail.odb
write_def $build_dir/3_3_place_detail.def
