# ----------------------------------------------------------------------------
# annotation.tcl  Drivers that the read parasitics leave out
# ----------------------------------------------------------------------------

# Outputs of spare cells are on no net, so no parasitics can reach them,
# and the spare cell check holds them to that.  Every other driver must be
# annotated.
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "no count of unannotated drivers in: $text"
    }
    set left {}
    set spares 0
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Found* $pin]} {
            continue
        }
        if {[string match spare_* $pin]} {
            incr spares
        } else {
            lappend left $pin
        }
    }
    if {[llength $left] + $spares != $count} {
        error "unannotated drivers: $count counted, [expr {[llength $left] + $spares}] listed"
    }
    if {![regexp {Found 0 partially unannotated drivers} $text]} {
        lappend left "partially annotated drivers: [lindex [regexp -inline {Found \d+ partially} $text] 0]"
    }
    return $left
}
