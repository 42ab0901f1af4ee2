# ----------------------------------------------------------------------------
# corner_rc.tcl  Wire capacitance scaled by corner
# ----------------------------------------------------------------------------

# Sign-off extracts once and scales capacitance by corner.  A level that
# sets corner_cap_scale repairs on wires scaled the same way, so that its
# repairs do not stop short on kinder parasitics than sign-off reads.
set rc_lines [split [read [open $layer_rc_script]] \n]
dict for {corner scale} $corner_cap_scale {
    foreach line $rc_lines {
        if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)\s*$} $line -> command options capacitance]} {
            $command -corner $corner {*}$options -capacitance [expr {$capacitance * $scale}]
        }
    }
}
