# ----------------------------------------------------------------------------
# scan_hold.tcl  Netlist copy with scan held inactive
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl

# The database and the netlist's path come from the environment.
read_db $::env(FPF_HOLD_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- chain ends
set heads {}
set links {}
set enable_link ""
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_test\.scan_in_q\[(\d+)\]} $name -> chain]} {
        dict set heads $chain [[$inst findITerm Q] getNet]
    } elseif {[regexp {^u_test\.gen_chain\[(\d+)\]\.u_link\.u_cell$} $name -> chain]} {
        dict set links $chain $inst
    } elseif {$name eq "u_test.u_scan_enable_link.u_cell"} {
        set enable_link $inst
    }
}
if {[dict size $heads] != $scan_chains || [dict size $links] != $scan_chains || $enable_link eq ""} {
    error "scan hold: found [dict size $heads] heads, [dict size $links] links and enable link '$enable_link'"
}

# ---------------------------------------------------------------- hold
# Each link takes its head again, and the enable link a tie-low cell.
foreach link [concat [dict values $links] $enable_link] {
    $link setDoNotTouch 0
}
dict for {chain link} $links {
    [$link findITerm A] disconnect
    [$link findITerm A] connect [dict get $heads $chain]
}
lassign $tie_low tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_hold_tie]
set low [odb::dbNet_create $block scan_hold_low]
[$tie findITerm $tie_pin] connect $low
[$enable_link findITerm A] disconnect
[$enable_link findITerm A] connect $low

write_verilog -remove_cells $fill_cells $::env(FPF_HOLD_NETLIST)
