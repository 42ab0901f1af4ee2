# ----------------------------------------------------------------------------
# 7_6_clock_arrival.tcl  Port reference arrivals of one mode and corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set handoff_dir $::env(FPF_HANDOFF)
set mode        $::env(FPF_MODE)
set corner      $::env(FPF_CORNER)
set out_file    $::env(FPF_ARRIVALS)

# ---------------------------------------------------------------- corner
set sram_corner [string map {m40C m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
read_db $build_dir/6_final.odb
read_spef $handoff_dir/${design_top}_$corner.spef

# ---------------------------------------------------------------- constraints
# The mode's own constraints with the tree built, so that each port budget
# counts from the register nearest its clock's mean arrival.
set ::clock_tree_built 1
read_sdc $mode_sdc($mode)

# ---------------------------------------------------------------- arrivals
# Early and late arrival of the rising edge at each clock's reference pin,
# derated as the timing sees it.
set table [open $out_file w]
puts $table [format "%-8s %-10s %-18s %10s %10s  %s" clock mode corner early_ns late_ns reference_pin]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        puts "FAIL: $name has no reference pin, so the tree is not propagated"
        exit 1
    }
    set pin [lindex $words $index+1]
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        puts "FAIL: no rising arrival of $name at [get_full_name $pin]: $report"
        exit 1
    }
    puts $table [format "%-8s %-10s %-18s %10.6f %10.6f  %s" $name $mode $corner $early $late [get_full_name $pin]]
}
close $table
puts [read [open $out_file]]
