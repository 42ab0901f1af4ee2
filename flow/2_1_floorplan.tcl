# ----------------------------------------------------------------------------
# 2_1_floorplan.tcl  Frozen outline, rows and tracks
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build_dir/1_synth.v
link_design $design_top

# ---------------------------------------------------------------- cell area
# Utilization counts the cells as synthesized: scan flops, buffers, the
# clock tree and hold cells come on top of it.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ---------------------------------------------------------------- outline
# Spare cells, placed after global placement, count in the utilization.
set spare_area  [expr {$spare_share * $cell_area}]
set utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_bounds utilization_min utilization_max
if {$utilization < $utilization_min || $utilization > $utilization_max} {
    error [format "floorplan: utilization %.2f%% of the frozen core lies outside %.0f%% to %.0f%%" \
               [expr {100 * $utilization}] [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
}

# Both strips must fit in the width: eight macros, six spacings and the gap.
set sram        [$db findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set strip_width [expr {8 * $sram_width + 6 * $macro_spacing + $north_gap + 2 * $halo_side}]
if {$strip_width > $core_width} {
    error "floorplan: the macro strips need [format %.2f $strip_width] um, the core is [format %.2f $core_width] um wide"
}

set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# ---------------------------------------------------------------- tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset [lindex $track_x 0] -x_pitch [lindex $track_x 1] \
                       -y_offset [lindex $track_y 0] -y_pitch [lindex $track_y 1]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ---------------------------------------------------------------- record
set outline [open $build_dir/2_1_floorplan.txt w]
puts $outline [format "cell_area_um2    %.1f" $cell_area]
puts $outline [format "spare_area_um2   %.1f" $spare_area]
puts $outline [format "macro_area_um2   %.1f" $macro_area]
puts $outline [format "macro_count      %d" [llength $macros]]
puts $outline [format "core_needed_um2  %.1f" [expr {($cell_area + $spare_area + $macro_area) / $utilization_target}]]
puts $outline [format "core_rows_sites  %d %d" [expr {round($core_height / $row_height)}] [expr {round($core_width / $site_width)}]]
puts $outline [format "core_um          %.2f %.2f" $core_width $core_height]
puts $outline [format "die_um           %.2f %.2f" $die_width $die_height]
puts $outline [format "utilization      %.4f" $utilization]
close $outline
puts [read [open $build_dir/2_1_floorplan.txt]]

write_db $build_dir/2_1_floorplan.odb
