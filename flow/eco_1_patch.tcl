# ----------------------------------------------------------------------------
# eco_1_patch.tcl  Changed register cones into the released layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set released_dir  $::env(FPF_RELEASED)
set eco_dir       $build_dir
read_db $released_dir/6_final.odb
source $eco_dir/eco_edits.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- names
# The layout escapes the brackets of bus bits in its names.
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc bare_name {object} {
    return [string map {\\ ""} [$object getName]]
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [bare_name $inst] $inst
}

proc instance {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "eco patch: no instance $name in the released layout"
    }
    return [dict get $instances $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco patch: [bare_name $inst] has no pin $pin"
    }
    return [$iterm getNet]
}

# Every net whose pins change is kept, so the route stage can take its
# wires out and route it again.
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# ---------------------------------------------------------------- new registers
# New flops are scan flops from the start.  Their clock, reset, scan enable
# and chain follow in the place stage, from the trees of the released
# register that shares their clock and reset.
set nets [dict create]
set added {}
set models [open $eco_dir/eco_1_models.txt w]
foreach entry $eco_registers {
    lassign $entry name master model pins
    set scan_master [dict get $scan_swap $master]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [layout_name $name]]
    set q_net [odb::dbNet_create $block [layout_name [dict get $pins Q]]]
    [$inst findITerm Q] connect $q_net
    dict set nets [dict get $pins Q] $q_net
    puts $models "[$inst getName] [[instance $model] getName]"
    dict set instances $name $inst
    lappend added $inst
}
close $models

# ---------------------------------------------------------------- cone inputs
# Released flop outputs, ports and constants feed the copied cones, and
# nets whose logic the released layout already has are taken as they are.
set tie_count 0
foreach {net leaf} $eco_leaves {
    set fields [split $leaf :]
    switch -- [lindex $fields 0] {
        reg {
            set layout_net [pin_net [instance [lindex $fields 1]] [lindex $fields 2]]
        }
        tie {
            set cell [expr {[lindex $fields 1] ? [lindex $tie_high 0] : [lindex $tie_low 0]}]
            set pin  [expr {[lindex $fields 1] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
            set tie [odb::dbInst_create $block [$db findMaster $cell] eco_tie_[incr tie_count]]
            set layout_net [odb::dbNet_create $block eco_tie_net_$tie_count]
            [$tie findITerm $pin] connect $layout_net
        }
        default {
            error "eco patch: cone input $net comes from $leaf, which the change does not handle"
        }
    }
    if {$layout_net eq "NULL"} {
        error "eco patch: cone input $net has no net in the released layout"
    }
    dict set nets $net $layout_net
    touch $layout_net
}
foreach {net released_net} $eco_reused {
    set layout_net [$block findNet [layout_name $released_net]]
    if {$layout_net eq "NULL"} {
        error "eco patch: released net $released_net is not in the layout"
    }
    dict set nets $net $layout_net
    touch $layout_net
}

# ---------------------------------------------------------------- cone cells
set cell_count 0
set net_count 0
set cone_cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_[incr cell_count]]
    foreach {pin net} $pins {
        if {[[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
            set layout_net [odb::dbNet_create $block eco_net_[incr net_count]]
            dict set nets $net $layout_net
        }
    }
    lappend cone_cells [list $inst $pins]
}
foreach entry $cone_cells {
    lassign $entry inst pins
    foreach {pin net} $pins {
        if {![dict exists $nets $net]} {
            error "eco patch: net $net of [bare_name $inst] has no driver in the edits"
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
}

# ---------------------------------------------------------------- register inputs
set old_data {}
foreach {name net} $eco_changed {
    set inst [instance $name]
    set old_net [pin_net $inst D]
    lappend old_data $old_net
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect [dict get $nets $net]
    touch $old_net
}
foreach entry $eco_registers {
    lassign $entry name master model pins
    [[instance $name] findITerm D] connect [dict get $nets [dict get $pins D]]
}

# ---------------------------------------------------------------- sweep
# A released gate whose outputs no longer reach a pin is removed, with the
# antenna diodes on its nets, back from the old register inputs.
proc loads_of {net} {
    global antenna_cell
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
            incr count
        }
    }
    return $count
}

set swept {}
set queue [lmap net $old_data { $net getName }]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [loads_of $net] > 0} {
        continue
    }
    set inputs {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend queue [$pin_net getName]
            touch $pin_net
        }
    }
    lappend swept [list [bare_name $driver] [[$driver getMaster] getName]]
    set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            set diode [$iterm getInst]
            lappend swept [list [bare_name $diode] [[$diode getMaster] getName]]
            odb::dbInst_destroy $diode
        }
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
}

# ---------------------------------------------------------------- report
set report [open $eco_dir/eco_1_patch.txt w]
puts $report [format "%-32s %6d" "registers with a new cone" [expr {[llength $eco_changed] / 2}]]
puts $report [format "%-32s %6d" "registers added" [llength $added]]
puts $report [format "%-32s %6d" "cone cells added" $cell_count]
puts $report [format "%-32s %6d" "tie cells added" $tie_count]
puts $report [format "%-32s %6d" "nets taken from the release" [expr {[llength $eco_reused] / 2}]]
puts $report [format "%-32s %6d" "released cells removed" [llength $swept]]
puts $report [format "%-32s %6d" "nets with changed pins" [dict size $touched]]
close $report
puts [read [open $eco_dir/eco_1_patch.txt]]

set listing [open $eco_dir/eco_1_swept.txt w]
foreach entry $swept {
    puts $listing [join $entry "  "]
}
close $listing
set listing [open $eco_dir/eco_1_added.txt w]
foreach inst [concat $added [lmap entry $cone_cells { lindex $entry 0 }]] {
    puts $listing [$inst getName]
}
for {set tie 1} {$tie <= $tie_count} {incr tie} {
    puts $listing eco_tie_$tie
}
close $listing
set listing [open $eco_dir/eco_1_touched.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

write_db $eco_dir/eco_1_patch.odb
