# ----------------------------------------------------------------------------
# 7_7_mode_sdc.tcl  Stand-alone constraints of one mode
# ----------------------------------------------------------------------------

set top        $::env(FPF_TOP)
set mode       $::env(FPF_MODE)
set mode_file  constraints/fpf_$mode.sdc
set out_file   $::env(FPF_MODE_SDC)

# ---------------------------------------------------------------- arrivals
# Setup takes the slow corner's arrivals, hold the fast corner's.
proc read_arrivals {path} {
    set arrivals [dict create]
    set table [open $path]
    gets $table
    while {[gets $table line] >= 0} {
        lassign $line clock mode corner early late pin
        dict set arrivals $clock [dict create corner $corner early $early late $late pin $pin]
    }
    close $table
    return $arrivals
}
set setup_arrivals [read_arrivals $::env(FPF_SETUP_ARRIVALS)]
set hold_arrivals  [read_arrivals $::env(FPF_HOLD_ARRIVALS)]

# ---------------------------------------------------------------- writer
# The mode file runs in a safe interpreter in which object queries return
# their own text and every constraint writes itself out, with its
# arguments evaluated.
set out [open $out_file w]
set child [interp create -safe]

proc query {command args} {
    return "\[[list $command {*}$args]\]"
}

proc word {text} {
    if {[string match {\[*\]} $text]} {
        return $text
    }
    return [list $text]
}

proc emit {command args} {
    global out
    puts $out [join [lmap text [list $command {*}$args] { word $text }]]
}

proc emit_clock {args} {
    global out
    emit create_clock {*}$args
    set name [lindex $args [lsearch -exact $args -name]+1]
    puts $out "set_propagated_clock [query get_clocks $name]"
}

proc mean_arrival {clock} {
    global setup_arrivals hold_arrivals
    if {![dict exists $setup_arrivals $clock] || ![dict exists $hold_arrivals $clock]} {
        error "no measured arrival of clock $clock"
    }
    return [list -clock $clock -mean_arrival $clock]
}

# A delay counted from the mean arrival becomes a number: input delays add
# the arrival at the reference pin, output delays subtract it, each with
# the edge and corner that the check of its side uses.
proc emit_port_delay {direction args} {
    global setup_arrivals hold_arrivals
    set mean ""
    set sides {}
    set options {}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set text [lindex $args $index]
        switch -- $text {
            -mean_arrival { set mean [lindex $args [incr index]] }
            -max - -min   { lappend sides [string range $text 1 end] }
            -clock        { lappend options $text [lindex $args [incr index]] }
            -reference_pin {
                error "set_${direction}_delay with its own -reference_pin is not resolved"
            }
            default {
                if {[string match -* $text]} {
                    lappend options $text
                } else {
                    lappend values $text
                }
            }
        }
    }
    lassign $values delay objects
    if {$mean eq ""} {
        emit set_${direction}_delay {*}$options {*}[lmap side $sides { string cat - $side }] $delay $objects
        return
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        if {$side eq "max"} {
            set arrival [dict get $setup_arrivals $mean [expr {$direction eq "input" ? "late" : "early"}]]
        } else {
            set arrival [dict get $hold_arrivals $mean [expr {$direction eq "input" ? "early" : "late"}]]
        }
        set sign [expr {$direction eq "input" ? 1 : -1}]
        emit set_${direction}_delay {*}$options -$side [format %.3f [expr {$delay + $sign * $arrival}]] $objects
    }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                 all_inputs all_outputs all_clocks all_registers} {
    $child alias $command query $command
}
foreach command {set_clock_uncertainty set_clock_groups set_clock_latency set_clock_transition
                 set_timing_derate set_driving_cell set_load set_input_transition
                 set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_case_analysis set_disable_timing set_max_transition set_max_capacitance
                 set_max_fanout} {
    $child alias $command emit $command
}
$child alias create_clock     emit_clock
$child alias set_input_delay  emit_port_delay input
$child alias set_output_delay emit_port_delay output
$child alias at_mean_arrival  mean_arrival

# ---------------------------------------------------------------- reader
# Comments and blank lines are copied, files of the project are read in
# place of their source line, and a file from outside it is left out: its
# commands must be among those above, or the script stops.
set blank 1

proc copy_file {path} {
    global child out blank
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    if {[string match {# -*} [lindex $lines 0]] && [string match {# -*} [lindex $lines 2]]} {
        set lines [lrange $lines 3 end]
    }
    set chunk ""
    foreach line $lines {
        append chunk $line \n
        if {![info complete $chunk]} {
            continue
        }
        set text [string trim $chunk]
        set chunk ""
        if {$text eq ""} {
            if {!$blank} {
                puts $out ""
            }
            set blank 1
            continue
        }
        if {[regexp {^source\s+(\S+)$} $text -> sourced]} {
            if {[file pathtype $sourced] eq "relative"} {
                copy_file $sourced
            }
            continue
        }
        set start [tell $out]
        if {[string index $text 0] eq "#"} {
            puts $out $text
        } else {
            $child eval $text
        }
        if {[tell $out] != $start} {
            set blank 0
        }
    }
}

# ---------------------------------------------------------------- header
set stream [open $mode_file]
gets $stream
regexp {^#\s+\S+\s+(.*)$} [gets $stream] -> title
close $stream

set ruler "# [string repeat - 76]"
puts $out $ruler
puts $out "# ${top}_$mode.sdc  $title, stand-alone for hand-off"
puts $out $ruler
puts $out ""
puts $out "# Port delays that the block's own constraints count from the mean clock"
puts $out "# arrival at its registers stand here as numbers, from the routed block"
puts $out "# with its extracted parasitics. Input delays add the arrival at the"
puts $out "# register nearest the mean, and output delays subtract it. The -max"
puts $out "# figures hold for setup at the slow corner, the -min figures for hold"
puts $out "# at the fast corner. At other corners the port budgets are approximate."
puts $out "# Output paths get no clock reconvergence credit against these numbers,"
puts $out "# since the neighbour's registers do not share the block's clock tree."
puts $out "#"
puts $out [format "#   %-8s %-16s %8s %8s  %s" clock corner early_ns late_ns "reference pin"]
foreach arrivals [list $setup_arrivals $hold_arrivals] {
    dict for {clock fields} $arrivals {
        puts $out [format "#   %-8s %-16s %8.3f %8.3f  %s" $clock [dict get $fields corner] \
                       [dict get $fields early] [dict get $fields late] [dict get $fields pin]]
    }
}
puts $out ""
puts $out "current_design $top"
set blank 0

copy_file $mode_file
close $out
puts "wrote $out_file"
