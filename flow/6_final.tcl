# ----------------------------------------------------------------------------
# 6_final.tcl  Final views and extracted timing of the routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/5_2_route.odb
source flow/supply.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- views
# The views are written before extraction, which drops the router's
# patches from the database.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# ---------------------------------------------------------------- extraction
set ::clock_tree_built 1
read_sdc $mode_sdc($repair_mode)
unset_case_analysis [get_pins $repair_free_pins]
source $layer_rc_script
set_thread_count $thread_count
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# A level that scales capacitance by corner reads a copy of the SPEF for
# each corner with its capacitance unit scaled, as sign-off reads it.
foreach corner {slow fast} {
    set spef $build_dir/6_final.spef
    if {[dict exists $corner_cap_scale $corner]} {
        set spef $build_dir/6_final_$corner.spef
        set unit "*C_UNIT [dict get $corner_cap_scale $corner] PF"
        exec sed "s/^\\*C_UNIT 1 PF\$/$unit/" $build_dir/6_final.spef > $spef
        if {[catch {exec grep -m1 -xF $unit $spef}]} {
            error "final: no capacitance unit of 1 PF to scale in $build_dir/6_final.spef"
        }
    }
    read_spef -corner $corner $spef
}

# ---------------------------------------------------------------- SRAM hold
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set sram_inputs [get_pins [lmap sram $srams { string cat [$sram getName] /A_* }] -filter "direction == input"]

proc worst_at {scene pins} {
    set worst 1e30
    set where ""
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -to $pins \
                          -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end slack] * 1e9 < $worst} {
            set worst [expr {[$path_end slack] * 1e9}]
            set where [get_full_name [$path_end pin]]
        }
    }
    return [list $worst $where]
}

# ---------------------------------------------------------------- report
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / [$block getDbUnitsPerMicron] ** 2}]
}

set drc_count 0
if {[file exists $build_dir/5_2_route_drc.rpt]} {
    set drc_count [regexp -all -line {^violation type} [read [open $build_dir/5_2_route_drc.rpt]]]
}

set report [open $build_dir/6_final.txt w]
puts $report "Routed block, extracted parasitics, $repair_mode constraints"
puts $report [format "  %-36s %8.3f ns" "setup worst slack, slow" [worst_slack -max -scene slow]]
puts $report [format "  %-36s %8.3f ns" "setup total negative slack, slow" [total_negative_slack -max -scene slow]]
foreach scene {slow fast} {
    puts $report [format "  %-36s %8.3f ns" "hold worst slack, $scene" [worst_slack -min -scene $scene]]
    lassign [worst_at $scene $sram_inputs] slack where
    puts $report [format "  %-36s %8.3f ns  %s" "hold at SRAM inputs, $scene" $slack $where]
}
puts $report [format "  %-36s %8d" "router violations" $drc_count]
puts $report [format "  %-36s %8d" "antenna violations" [check_antennas]]
puts $report [format "  %-36s %8d" "cells, without fill" $cells]
puts $report [format "  %-36s %8.0f um2" "cell area, without fill" $cell_area]
close $report
puts [read [open $build_dir/6_final.txt]]

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $build_dir/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $build_dir/6_final_hold.txt
