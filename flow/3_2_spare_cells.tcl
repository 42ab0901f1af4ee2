# ----------------------------------------------------------------------------
# 3_2_spare_cells.tcl  Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/3_2_scan_stitch.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc bare_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc master_area {master} {
    global dbu
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# ---------------------------------------------------------------- budget
set file [open $build_dir/2_1_floorplan.txt]
set floorplan [read $file]
close $file
if {![regexp -line {^cell_area_um2\s+([0-9.]+)\s*$} $floorplan -> synthesized_area]} {
    error "spare cells: no cell_area_um2 line in $build_dir/2_1_floorplan.txt"
}

# ---------------------------------------------------------------- one cluster
# Inputs are counted by the tie that they need, so that the tie cells of a
# cluster count in its area.
lassign $tie_low  low_name  low_pin
lassign $tie_high high_name high_pin
set low_master  [$db findMaster $low_name]
set high_master [$db findMaster $high_name]

set members {}
set low_loads 0
set high_loads 0
set cluster_area 0.0
foreach {kind name count} $spare_cluster {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members $kind$index $master
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$mterm getName] in $spare_high_pins} {
            incr high_loads $count
        } else {
            incr low_loads $count
        }
    }
    set cluster_area [expr {$cluster_area + $count * [master_area $master]}]
}
set low_ties  [expr {($low_loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($high_loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $low_ties} {incr index} {
    lappend members tielo$index $low_master
}
for {set index 0} {$index < $high_ties} {incr index} {
    lappend members tiehi$index $high_master
}
set cluster_area [expr {$cluster_area + $low_ties * [master_area $low_master] \
                                      + $high_ties * [master_area $high_master]}]
set cluster_count [expr {max(1, round($spare_share * $synthesized_area / $cluster_area))}]

# ---------------------------------------------------------------- unit registers
# Only registers keep their unit's prefix in the flat netlist.  A register
# is any cell with a CLK pin, clock gates aside.
set registers {}
foreach {word prefix} $spare_units {
    dict set registers $word {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    set name [bare_name $inst]
    foreach {word prefix} $spare_units {
        if {[string first $prefix. $name] == 0} {
            lassign [$inst getLocation] x y
            dict lappend registers $word [list $x $y]
            break
        }
    }
}

# ---------------------------------------------------------------- shares
# Every unit with registers gets the minimum, and the rest goes by register
# count, largest remainder first.
set register_total 0
set placed_units {}
foreach {word prefix} $spare_units {
    set count [llength [dict get $registers $word]]
    if {$count > 0} {
        incr register_total $count
        lappend placed_units $word
    }
}
if {$register_total == 0} {
    error "spare cells: no registers of the units $spare_units"
}
set free [expr {max(0, $cluster_count - $spare_unit_minimum * [llength $placed_units])}]
set shares {}
set remainders {}
set given 0
foreach word $placed_units {
    set exact [expr {double($free) * [llength [dict get $registers $word]] / $register_total}]
    set whole [expr {int($exact)}]
    dict set shares $word [expr {$spare_unit_minimum + $whole}]
    lappend remainders [list $word [expr {$exact - $whole}]]
    incr given $whole
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$free - $given - 1}]] {
    dict incr shares [lindex $entry 0]
}
set cluster_count [tcl::mathop::+ {*}[dict values $shares]]

# ---------------------------------------------------------------- points
# A unit's registers are cut in two across their longer spread, in
# proportion to the clusters on each side, until each part holds one
# cluster.  The cluster goes to the register nearest the part's centre.
proc spread {points count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    if {$count == 1} {
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set nearest [lindex [lsort -real -index 0 [lmap point $points {
            list [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}] $point
        }]] 0 1]
        return [list $nearest]
    }
    if {[llength $points] == 1} {
        return [lrepeat $count [lindex $points 0]]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
    set first_count [expr {$count / 2}]
    set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($first_count) / $count)))}]
    return [concat [spread [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
                   [spread [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# ---------------------------------------------------------------- cluster shape
# The members are laid out in a few rows of about equal width, as offsets
# from the cluster's lower left corner.
set site_dbu   [expr {round($site_width * $dbu)}]
set row_dbu    [expr {round($row_height * $dbu)}]
set member_widths [lmap {kind master} $members { $master getWidth }]
set row_target [expr {[tcl::mathop::+ {*}$member_widths] / double($spare_cluster_rows)}]
set layout {}
set row 0
set x 0
set cluster_width 0
foreach {kind master} $members {
    if {$x > 0 && $x + [$master getWidth] / 2.0 > $row_target && $row < $spare_cluster_rows - 1} {
        incr row
        set x 0
    }
    lappend layout $kind $master $x [expr {$row * $row_dbu}]
    incr x [$master getWidth]
    set cluster_width [expr {max($cluster_width, $x)}]
}
set cluster_height [expr {($row + 1) * $row_dbu}]

# ---------------------------------------------------------------- legal spots
# A cluster must lie on rows over its whole width and clear of every
# blockage, the SRAM keep-outs and the capture bands among them, and of the
# clusters already placed.
set row_spans {}
foreach core_row [$block getRows] {
    set box [$core_row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$core_row getOrient]]
}
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_covers {y x0 x1} {
    global row_spans
    if {![dict exists $row_spans $y]} {
        return 0
    }
    foreach span [dict get $row_spans $y] {
        if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
            return 1
        }
    }
    return 0
}

proc box_free {x0 y0 x1 y1} {
    global keep_outs row_dbu
    for {set y $y0} {$y < $y1} {incr y $row_dbu} {
        if {![row_covers $y $x0 $x1]} {
            return 0
        }
    }
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 0
        }
    }
    return 1
}

# The nearest free spot whose rows start at a row's lower edge, with the
# cluster centred on the point where its row segment allows.
proc free_spot {x y} {
    global row_spans site_dbu cluster_width cluster_height
    set best {}
    set best_distance 1e30
    dict for {row_y spans} $row_spans {
        set centre_y [expr {$row_y + $cluster_height / 2.0}]
        if {abs($centre_y - $y) >= $best_distance} {
            continue
        }
        foreach span $spans {
            lassign $span left right
            if {$right - $left < $cluster_width} {
                continue
            }
            set x0 [expr {$left + round(($x - $cluster_width / 2.0 - $left) / double($site_dbu)) * $site_dbu}]
            set x0 [expr {min(max($x0, $left), $left + ($right - $left - $cluster_width) / $site_dbu * $site_dbu)}]
            set distance [expr {abs($x0 + $cluster_width / 2.0 - $x) + abs($centre_y - $y)}]
            if {$distance < $best_distance && [box_free $x0 $row_y [expr {$x0 + $cluster_width}] [expr {$row_y + $cluster_height}]]} {
                set best [list $x0 $row_y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# ---------------------------------------------------------------- clusters
proc tie_loads {cluster tie_master tie_pin kind loads} {
    global block spare_tie_fanout
    set index 0
    for {set start 0} {$start < [llength $loads]} {incr start $spare_tie_fanout} {
        set tie [$block findInst ${cluster}_${kind}$index]
        set net [odb::dbNet_create $block ${cluster}_[expr {$kind eq "tielo" ? "low" : "high"}]$index]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $loads $start [expr {$start + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr index
    }
}

set spares {}
set moves {}
foreach word $placed_units {
    set number 0
    foreach point [spread [dict get $registers $word] [dict get $shares $word]] {
        lassign $point x y
        set spot [free_spot $x $y]
        if {$spot eq ""} {
            error "spare cells: no free spot for a $word cluster near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
        }
        lassign $spot x0 y0
        lappend keep_outs [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
        set cluster spare_${word}_$number
        lappend moves [expr {hypot($x0 - $x, $y0 - $y) / $dbu}]

        set low {}
        set high {}
        foreach {kind master dx dy} $layout {
            set inst [odb::dbInst_create $block $master ${cluster}_$kind]
            set orient [lindex [dict get $row_spans [expr {$y0 + $dy}]] 0 2]
            $inst setOrient $orient
            $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
            $inst setPlacementStatus PLACED
            lappend spares $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
        }
        tie_loads $cluster $low_master  $low_pin  tielo $low
        tie_loads $cluster $high_master $high_pin tiehi $high
        incr number
    }
}
source flow/supply.tcl

# Gates and ties are kept from repair once they are wired, supplies too.
# No pin of a dont_touch cell can be disconnected (ODB-0370), so the flops
# are left free for the tree builder, and a later change clears the
# setting on every spare that it rewires.
foreach inst $spares {
    if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------- report
set by_master {}
set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set spare_area [expr {$spare_area + [master_area $master]}]
}

set report [open $build_dir/3_2_spare_cells.txt w]
puts $report "Spare cells, $spare_share of the synthesized cell area"
puts $report [format "  %-36s %8d" "clusters" $cluster_count]
puts $report [format "  %-36s %8d" "cells, ties included" [llength $spares]]
puts $report [format "  %-36s %8.0f um2" "spare area, ties included" $spare_area]
puts $report [format "  %-36s %8.0f um2" "synthesized cell area" $synthesized_area]
puts $report [format "  %-36s %8.4f" "share of synthesized area" [expr {$spare_area / $synthesized_area}]]
puts $report "Cells by master"
dict for {name count} $by_master {
    puts $report [format "  %-36s %8d" $name $count]
}
puts $report "Clusters by unit"
foreach {word prefix} $spare_units {
    set share [expr {[dict exists $shares $word] ? [dict get $shares $word] : 0}]
    puts $report [format "  %-10s %-28s %6d registers %4d clusters" $word $prefix [llength [dict get $registers $word]] $share]
}
puts $report [format "  %-36s %8.1f um" "largest move off the unit's point" [tcl::mathfunc::max {*}$moves]]
close $report
puts [read [open $build_dir/3_2_spare_cells.txt]]

write_db $build_dir/3_2_spare_cells.odb
