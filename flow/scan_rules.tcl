# ----------------------------------------------------------------------------
# scan_rules.tcl  Which flip-flops become scan flip-flops
# ----------------------------------------------------------------------------

# The register access path carries the scan access itself and is never
# chained.  It runs on the ungated clocks, so a flop whose clock net comes
# straight from a port stays plain, as does every flop of the access path's
# units by name.  Only flops behind the root clock gate are chained.
proc on_port_clock {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    return [expr {[llength [[$clock getNet] getBTerms]] > 0}]
}

proc in_access_path {inst} {
    global scan_exclude
    set name [$inst getName]
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The scan master for an instance, or an empty string where it stays plain.
proc scan_master_for {inst} {
    global scan_swap
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain] || [on_port_clock $inst] || [in_access_path $inst]} {
        return ""
    }
    return [dict get $scan_swap $plain]
}
