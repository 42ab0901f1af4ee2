# ----------------------------------------------------------------------------
# worst_paths.tcl  Worst paths of one mode at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner    $::env(FPF_CORNER)
set mode      $::env(FPF_MODE)
set path_kind [dict get {slow max fast min} $corner]
set out_dir   $::env(FPF_PATHS_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- corner
# One corner a session, so that no clock latency of the other corner
# mixes in.  Setup is judged at the slow corner and hold at the fast one.
array set corner_libs [list slow $slow_libs fast $fast_libs]
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $mode_sdc($mode)
set_propagated_clock [all_clocks]

source $layer_rc_script
set_thread_count $thread_count
# A level that scales capacitance by corner reads the corner's own copy.
set spef $build_dir/6_final.spef
if {[dict exists $corner_cap_scale $corner]} {
    set spef $build_dir/6_final_$corner.spef
}
read_spef $spef
source flow/annotation.tcl
set unannotated [unannotated_drivers]
if {[llength $unannotated]} {
    error "worst paths: nets without parasitics in $mode at the $corner corner: [llength $unannotated] drivers, [lrange $unannotated 0 9]"
}

# ---------------------------------------------------------------- paths
# Timing is brought up to date first, so that no message lands in the
# reports.  Each path group gives its worst endpoints, which are ranked
# together afterwards.
set worst [worst_slack -$path_kind]
set name $out_dir/${mode}_$corner
report_checks -path_delay $path_kind -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format json > $name.json
report_checks -path_delay $path_kind -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap} -digits 3 > $name.rpt

puts [format "%s %s: worst %s slack %.3f ns" $mode $corner [dict get {max setup min hold} $path_kind] $worst]
