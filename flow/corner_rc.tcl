# ----------------------------------------------------------------------------
# corner_rc.tcl  Wire capacitance scaled by corner
# ----------------------------------------------------------------------------

# Sign-off extracts once and scales capacitance by corner.  A level that
# sets corner_cap_scale repairs on wires scaled the same way, so that its
# repairs do not stop short on kinder parasitics than sign-off reads.
if {[dict size $corner_cap_scale] == 0} {
    puts "corner_rc: no corner scale set, wires as in [file tail $layer_rc_script]"
    return
}

# Every RC line must be read.  A line that this script passes over would
# leave that layer unscaled with no message, so any line that is not a
# via's resistance alone and has no readable capacitance stops the stage.
set rc_file    [open $layer_rc_script]
set rc_lines   [split [read $rc_file] \n]
close $rc_file
set rc_entries {}
set line_number 0
foreach line $rc_lines {
    incr line_number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $text]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc} || [string index $text end] eq "\\"} {
        error "corner_rc: [file tail $layer_rc_script] line $line_number not understood: $text"
    }
    set cap_index [lsearch -exact $words -capacitance]
    if {$cap_index < 0} {
        if {$command eq "set_layer_rc" && [lsearch -exact $words -via] >= 0} {
            continue
        }
        error "corner_rc: [file tail $layer_rc_script] line $line_number has no capacitance: $text"
    }
    set capacitance [lindex $words [expr {$cap_index + 1}]]
    if {![string is double -strict $capacitance]} {
        error "corner_rc: [file tail $layer_rc_script] line $line_number has a capacitance that is not a number: $text"
    }
    if {[set name_index [lsearch -exact $words -layer]] >= 0} {
        set name [lindex $words [expr {$name_index + 1}]]
    } else {
        set name [string trimleft [lindex $words 1] -]
    }
    lappend rc_entries [list $name $words $cap_index $capacitance]
}
if {[llength $rc_entries] == 0} {
    error "corner_rc: [file tail $layer_rc_script] gives no capacitance to scale"
}

# Scaled copies by corner
dict for {corner scale} $corner_cap_scale {
    set scaled {}
    foreach entry $rc_entries {
        lassign $entry name words cap_index capacitance
        set value [expr {$capacitance * $scale}]
        set options [lreplace [lrange $words 1 end] $cap_index $cap_index $value]
        [lindex $words 0] -corner $corner {*}$options
        lappend scaled "$name [format %.4g $value]"
    }
    puts "corner_rc: corner $corner, capacitance x $scale on [llength $scaled] entries: [join $scaled {, }]"
}
