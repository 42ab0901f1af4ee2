# ----------------------------------------------------------------------------
# checks.tcl  Constraint, macro and supply checks of a placed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl

# The database and the mode come from the environment.
read_db $::env(FPF_CHECK_DB)
set mode $::env(FPF_MODE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ---------------------------------------------------------------- constraints
# Every warning while the SDC is read counts, a name that matches nothing
# among them.
with_output_to_variable sdc_messages { read_sdc $mode_sdc($mode) }
foreach line [split $sdc_messages \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
        lappend failures "sdc $mode: $line"
    }
}

with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_messages \n] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup $mode: $line"
    }
}

# ---------------------------------------------------------------- macros
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        lappend failures "macro $name is off the 0.005 um manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------- supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more unconnected supply pins"
}
# Cells may not sit on rows yet, so the grid is checked as a floorplan and
# each cell by its own supply pins above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

# ---------------------------------------------------------------- verdict
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "checks: [llength $failures] failures in mode $mode"
}
puts "checks: mode $mode clean"
