# ----------------------------------------------------------------------------
# 7_5_pin_orders.tcl  Signal pin order of each edge for the neighbours
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db $build_dir/6_final.odb

set handoff_dir $::env(FPF_HANDOFF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------- edges
# Each signal pin goes to the edge that its shape touches.
set pins {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pin orders: [$bterm getName] has more than one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        error "pin orders: [$bterm getName] lies on no edge"
    }
    dict lappend pins $edge [list $bterm $box]
}

# ---------------------------------------------------------------- orders
# The neighbour routes west and east pins from north to south and north pins
# from west to east, as they stand on the edge.
set neighbours {west "phase-to-depth unit" east "point-cloud unit" north "register port"}
set runs       {west "north to south" east "north to south" north "west to east"}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

dict for {edge entries} $pins {
    if {![llength $entries]} {
        continue
    }
    if {$edge eq "south"} {
        error "pin orders: the south edge holds [llength $entries] signal pins"
    }
    set along [expr {$edge in {west east} ? "y" : "x"}]
    set keyed {}
    foreach entry $entries {
        lassign $entry bterm box
        if {$along eq "y"} {
            set centre [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            set width  [microns [$box dy]]
            set depth  [microns [$box dx]]
        } else {
            set centre [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            set width  [microns [$box dx]]
            set depth  [microns [$box dy]]
        }
        lappend keyed [list $centre [$bterm getName] [string tolower [$bterm getIoType]] \
                           [[$box getTechLayer] getName] $width $depth]
    }
    set keyed [lsort -real -index 0 [expr {$edge eq "north" ? "-increasing" : "-decreasing"}] $keyed]

    set file [open $handoff_dir/pins_$edge.txt w]
    puts $file "# $design_top $edge edge, [llength $keyed] signal pins toward the [dict get $neighbours $edge]"
    puts $file "# Order runs [dict get $runs $edge]. Position is the pin centre's distance from the"
    puts $file [format "# block's %s edge in um, on a die of %.2f x %.2f um." \
                    [expr {$along eq "y" ? "south" : "west"}] [microns [$die dx]] [microns [$die dy]]]
    puts $file [format "%-6s %-18s %-9s %-7s %11s %9s %9s" order pin direction layer position_um width_um depth_um]
    set order 0
    foreach entry $keyed {
        lassign $entry centre name direction layer width depth
        puts $file [format "%-6d %-18s %-9s %-7s %11.3f %9.3f %9.3f" [incr order] $name $direction $layer \
                        $centre $width $depth]
    }
    close $file
    puts [format "  %-6s %3d pins, %s" $edge $order [dict get $runs $edge]]
}
