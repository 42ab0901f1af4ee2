# ----------------------------------------------------------------------------
# 3_4_place_report.tcl  Placed timing by unit and routing congestion
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/3_3_place_detail.odb
read_sdc $mode_sdc(func)
source $layer_rc_script
set_thread_count $thread_count
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

proc unit_of {pin_name} {
    if {[string first / $pin_name] < 0} {
        return "(ports)"
    }
    set dot [string first . $pin_name]
    if {$dot < 0} {
        return "(top)"
    }
    return [string range $pin_name 0 [expr {$dot - 1}]]
}

# ---------------------------------------------------------------- critical flops
# Every endpoint within near_critical of failing is listed by its unit,
# and each flop is counted once, at its worst pin.
set near_critical 1.0
set setup_paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $near_critical]
set flops {}
foreach path_end $setup_paths {
    set slack    [expr {[$path_end slack] * 1e9}]
    set end_name [get_full_name [$path_end pin]]
    set flop     [file dirname $end_name]
    if {[dict exists $flops $flop] && [lindex [dict get $flops $flop] 0] <= $slack} {
        continue
    }
    set start ""
    foreach pin [lreverse [[$path_end path] pins]] {
        if {![sta::is_clock $pin]} {
            set start [get_full_name $pin]
            break
        }
    }
    dict set flops $flop [list $slack $start $end_name]
}

# ---------------------------------------------------------------- by unit
set units {}
set flop_tns 0.0
set failing_flops 0
dict for {flop row} $flops {
    lassign $row slack start end_name
    set unit [unit_of $end_name]
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create critical 0 failing 0 total 0.0 worst 1e30 path ""]
    }
    set entry [dict get $units $unit]
    dict incr entry critical
    if {$slack < 0} {
        dict incr entry failing
        dict set entry total [expr {[dict get $entry total] + $slack}]
        set flop_tns [expr {$flop_tns + $slack}]
        incr failing_flops
    }
    if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry path "$start -> $end_name"
    }
    dict set units $unit $entry
}

# ---------------------------------------------------------------- report
set report [open $build_dir/3_4_place_report.txt w]
puts $report "Setup at the slow corner, functional mode, placement parasitics"
puts $report [format "  %-28s %10.3f ns" "worst slack" [worst_slack -max]]
puts $report [format "  %-28s %10.3f ns" "total negative slack" [total_negative_slack -max]]
puts $report [format "  %-28s %10.3f ns" "total, each flop once" $flop_tns]
puts $report [format "  %-28s %10d" "failing flops" $failing_flops]

puts $report "Hold, ideal clocks"
foreach scene {slow fast} {
    set hold_slack 1e30
    set hold_end ""
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end slack] < $hold_slack} {
            set hold_slack [$path_end slack]
            set hold_end [get_full_name [$path_end pin]]
        }
    }
    puts $report [format "  %-28s %10.3f ns  %s" "worst slack, $scene corner" [expr {$hold_slack * 1e9}] $hold_end]
}
puts $report ""

puts $report "Setup by unit, flops within $near_critical ns of failing, worst first"
puts $report [format "  %-14s %8s %8s %10s %10s  %s" unit critical failing worst_ns tns_ns "worst path"]
foreach row [lsort -real -index 1 [lmap {unit entry} $units { list $unit [dict get $entry worst] }]] {
    set entry [dict get $units [lindex $row 0]]
    puts $report [format "  %-14s %8d %8d %10.3f %10.3f  %s" [lindex $row 0] [dict get $entry critical] \
                      [dict get $entry failing] [dict get $entry worst] [dict get $entry total] [dict get $entry path]]
}
puts $report ""
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $build_dir/3_4_setup_paths.txt

# ---------------------------------------------------------------- congestion
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/3_4_congestion.rpt

set places 0
set excess 0
foreach line [split [read [open $build_dir/3_4_congestion.rpt]] \n] {
    if {[regexp {congestion:(\d+)} $line -> over]} {
        incr places
        incr excess $over
    }
}
set report [open $build_dir/3_4_place_report.txt a]
puts $report "Global routing estimate"
puts $report [format "  %-28s %10d" "congested places" $places]
puts $report [format "  %-28s %10d" "tracks over capacity" $excess]
close $report

puts [read [open $build_dir/3_4_place_report.txt]]
