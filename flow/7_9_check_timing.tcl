# ----------------------------------------------------------------------------
# 7_9_check_timing.tcl  Hand-off netlist, SPEF and SDC timed by OpenROAD
# ----------------------------------------------------------------------------

source flow/settings.tcl

set mode     $::env(FPF_MODE)
set corner   $::env(FPF_CORNER)
set side     $::env(FPF_SIDE)
set sdc_file $::env(FPF_SDC)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# ---------------------------------------------------------------- design
# The hand-off views alone, one corner in the session.
set sram_corner [string map {m40C m55C} $corner]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
read_verilog $::env(FPF_NETLIST)
link_design $design_top
with_output_to_variable spef_messages [list read_spef $::env(FPF_SPEF)]
foreach line [split $spef_messages \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
        fail "SPEF: $line"
    }
}

# ---------------------------------------------------------------- constraints
# The file must stand alone, and every object that it names must exist.
set stream [open $sdc_file]
set sdc_text [read $stream]
close $stream
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*source\s} $line]} {
        fail "$sdc_file sources another file: $line"
    }
}
with_output_to_variable sdc_messages [list read_sdc $sdc_file]
foreach line [split $sdc_messages \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
        fail "SDC: $line"
    }
}
set queries 0
foreach {match command pattern} [regexp -all -inline {\[(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells)\s+([^\]]+)\]} $sdc_text] {
    incr queries
    foreach name [lindex $pattern 0] {
        if {![llength [$command -quiet $name]]} {
            fail "$sdc_file names $command $name, which matches nothing"
        }
    }
}

# ---------------------------------------------------------------- slack
set slack [worst_slack -$side]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set result [open $::env(FPF_RESULT) w]
puts $result [format "%-6s %-5s %-18s %10.4f" $mode $check $corner $slack]
close $result
puts [format "  %-6s %-5s %-18s worst slack %8.3f ns, %d object queries" $mode $check $corner $slack $queries]

if {$failures} {
    file delete $::env(FPF_RESULT)
    puts "FAIL: $mode $check: faults in the hand-off netlist, SPEF or constraints: $failures"
    exit 1
}
