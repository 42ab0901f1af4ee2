# ----------------------------------------------------------------------------
# eco16_4_timing.tcl  Extracted timing of a spare change in one mode
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/6_final.odb
set_thread_count $thread_count

set mode $::env(FPF_MODE)
set ::clock_tree_built 1
read_sdc $mode_sdc($mode)
if {$mode eq $repair_mode} {
    unset_case_analysis [get_pins $repair_free_pins]
}
foreach corner {slow fast} {
    set spef $build_dir/6_final.spef
    if {[dict exists $corner_cap_scale $corner]} {
        set spef $build_dir/6_final_$corner.spef
    }
    read_spef -corner $corner $spef
}

# ---------------------------------------------------------------- cells used
# The third column of the mapping table names the cell of each gate.
set spares {}
foreach line [split [read [open $build_dir/eco16_map.txt]] \n] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)} $line -> gate spare] && $gate ne "gate" && ![string match "#*" $gate]} {
        lappend spares $spare
    }
}

# ---------------------------------------------------------------- report
set report [open $build_dir/eco16_timing_$mode.txt w]
puts $report "Change $::env(FPF_CHANGE), extracted parasitics, $mode constraints"
puts $report [format "  %-36s %8.3f ns" "setup worst slack, slow" [worst_slack -max -scene slow]]
puts $report [format "  %-36s %8.3f ns" "setup total negative slack, slow" [total_negative_slack -max -scene slow]]
foreach scene {slow fast} {
    puts $report [format "  %-36s %8.3f ns" "hold worst slack, $scene" [worst_slack -min -scene $scene]]
}
puts $report ""
puts $report "Worst paths through the cells of the change"
puts $report [format "  %-26s %-5s %-5s %8s  %s" cell check scene slack "startpoint -> endpoint"]
foreach spare $spares {
    set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
    foreach {check scene} {max slow min slow min fast} {
        set paths [find_timing_paths -path_delay $check -scenes $scene -through $output -group_path_count 1]
        if {![llength $paths]} {
            puts $report [format "  %-26s %-5s %-5s %8s" $spare $check $scene "untimed"]
            continue
        }
        set path_end [lindex $paths 0]
        set start [get_full_name [[[$path_end path] start_path] pin]]
        puts $report [format "  %-26s %-5s %-5s %8.3f  %s -> %s" $spare $check $scene \
                          [expr {[$path_end slack] * 1e9}] $start [get_full_name [$path_end pin]]]
    }
}
close $report
puts [read [open $build_dir/eco16_timing_$mode.txt]]

set spare_outputs [get_pins -of_objects [get_cells $spares] -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $spare_outputs -group_path_count 3 -format full_clock_expanded \
    > $build_dir/eco16_timing_${mode}_setup.txt
report_checks -path_delay min -scenes fast -through $spare_outputs -group_path_count 3 -format full_clock_expanded \
    > $build_dir/eco16_timing_${mode}_hold.txt
