# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock arrivals and SRAM launch paths at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner  $::env(FPF_CORNER)
set out_dir $::env(FPF_CLOCK_DIR)/$corner
file mkdir $out_dir

# ---------------------------------------------------------------- corner
# One corner a session, because with both loaded the clock latencies of
# one corner leak into the other.
array set corner_libs [list slow $slow_libs fast $fast_libs]
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $mode_sdc(func)
set_propagated_clock [all_clocks]

# The kit's extraction rules hold one model, so the final stage's SPEF
# serves both corners, or its copy for the corner where the level scales
# capacitance by corner.
source $layer_rc_script
set_thread_count $thread_count
set spef $build_dir/6_final.spef
if {[dict exists $corner_cap_scale $corner]} {
    set spef $build_dir/6_final_$corner.spef
}
read_spef $spef
source flow/annotation.tcl
set unannotated [unannotated_drivers]
if {[llength $unannotated]} {
    error "clock tree: nets without parasitics at the $corner corner: [llength $unannotated] drivers, [lrange $unannotated 0 9]"
}

set file [open $out_dir/corner.tsv w]
puts $file "corner\t$corner"
puts $file "constraints\t$mode_sdc(func)"
puts $file "parasitics\t$spef"
puts $file "libraries\t[join $corner_libs($corner) { }]"
puts $file "sram_master\t$sram_master"
puts $file "planned_lead\t$sram_clock_lead"
close $file

# ---------------------------------------------------------------- arrivals
# Early and late arrival of the rising clock edge, and its slew.
proc rising_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list $early $late [get_property $pin slew_min_rise]]
}

proc write_tree {file tree pins clock} {
    set count 0
    foreach pin $pins {
        set arrival [rising_arrival $pin $clock]
        if {$arrival eq ""} {
            continue
        }
        puts $file "$tree\t[get_full_name $pin]\t[join $arrival \t]"
        incr count
    }
    return $count
}

set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_clock_pins [get_pins -of_objects $srams -filter {name == A_CLK || name == A_BIST_CLK}]

# Register trees: every flip-flop clock pin of the clock, the SRAMs aside.
set file [open $out_dir/arrivals.tsv w]
puts $file "tree\tpin\tearly\tlate\tslew"
foreach clock {clk reg_clk} {
    set register_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
            lappend register_pins $pin
        }
    }
    puts "$corner: $clock registers [write_tree $file ${clock}_registers $register_pins $clock]"
}
puts "$corner: SRAM clock pins [write_tree $file clk_sram $sram_clock_pins clk]"
close $file

# ---------------------------------------------------------------- SRAM inputs
# The shortest path into every switching SRAM input: its slews, the
# launching register and the delay cells that the clock tree stage placed.
set file [open $out_dir/sram_inputs.tsv w]
puts $file "pin\tslew_rise\tslew_fall\tclock_slew\tbist_clock_slew\tregister\tregister_cell\tregister_clock_slew\tdelay_cells\tslack"
set timed 0
foreach sram $srams {
    set sram_name  [get_full_name $sram]
    set clock_slew [get_property [get_pins $sram_name/A_CLK] slew_min_rise]
    set bist_slew  [get_property [get_pins $sram_name/A_BIST_CLK] slew_min_rise]
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            continue
        }
        # Pins run from the endpoint back to the launching register, whose
        # clock pin follows its output.
        set path_pins [[$path_end path] pins]
        set start [get_property $path_end startpoint]
        set register [get_cells -of_objects $start]
        set at [lsearch -exact [lmap each $path_pins { get_full_name $each }] [get_full_name $start]]
        set register_clock [lindex $path_pins [expr {$at + 1}]]
        if {$at < 0 || [get_full_name [get_cells -of_objects $register_clock]] ne [get_full_name $register]} {
            error "clock tree: no launching register clock pin on the path to [get_full_name $pin]"
        }
        set delay_cells {}
        foreach each [lrange $path_pins 0 $at] {
            set cell [get_cells -of_objects $each]
            if {[string match sram_hold_delay* [get_full_name $cell]] && [get_property $each direction] eq "input"} {
                lappend delay_cells [get_property $cell ref_name]:[get_property $each slew_min_rise]:[get_property $each slew_min_fall]
            }
        }
        puts $file [join [list [get_full_name $pin] [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] \
                              $clock_slew $bist_slew [get_full_name $register] [get_property $register ref_name] \
                              [get_property $register_clock slew_min_rise] [join $delay_cells ,] \
                              [format %.5f [expr {[$path_end slack] * 1e9}]]] \t]
        incr timed
    }
}
close $file
puts "$corner: SRAM inputs with a timed path $timed"
