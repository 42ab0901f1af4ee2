# ----------------------------------------------------------------------------
# 3_1_place_global.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/2_floorplan.odb
read_sdc $mode_sdc(func)
source $layer_rc_script
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- unit regions
# A region holds its unit's registers, whose names survive the flat
# synthesis, and every gate whose outputs reach only those registers.  The
# placer closes a region to all other cells, so the regions guide global
# placement alone and are taken off before the cells are legalized, which
# leaves room inside them for repair buffers and the clock tree.
proc unit_members {block pattern} {
    set members [dict create]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            dict set members $inst 1
            lappend candidates {*}[input_drivers $inst]
        }
    }
    set registers [dict size $members]
    while {[llength $candidates]} {
        set inst [lindex $candidates end]
        set candidates [lrange $candidates 0 end-1]
        if {[dict exists $members $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[loads_within $inst $members]} {
            dict set members $inst 1
            lappend candidates {*}[input_drivers $inst]
        }
    }
    return [list $registers [dict keys $members]]
}

# Drivers of an instance's data inputs; clock pins are not followed.
proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
    }
    return $drivers
}

proc loads_within {inst members} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && ![dict exists $members [$other getInst]]} {
                return 0
            }
        }
    }
    return 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set regions {}
foreach {unit pattern box} $unit_regions {
    lassign [unit_members $block $pattern] registers members
    if {$registers == 0} {
        error "global placement: region $unit holds no register of $pattern"
    }
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr {[$core xMin] + round($lx * $dbu)}] [expr {[$core yMin] + round($ly * $dbu)}] \
                              [expr {[$core xMin] + round($ux * $dbu)}] [expr {[$core yMin] + round($uy * $dbu)}]
    set area 0.0
    foreach inst $members {
        $region addInst $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
    }
    lappend regions $region
    puts [format "region %-10s %6d registers %6d cells %9.0f um2 in %8.2f %8.2f %8.2f %8.2f, %.2f full" \
              $unit $registers [llength $members] $area {*}$box [expr {$area / ($ux - $lx) / ($uy - $ly)}]]
}

# ---------------------------------------------------------------- place
set options [list -density $place_density -skip_io]
if {$timing_driven} {
    lappend options -timing_driven
}
if {$routability_driven} {
    lappend options -routability_driven
}
global_placement {*}$options
foreach region $regions {
    odb::dbRegion_destroy $region
}

write_db  $build_dir/3_1_place_global.odb
write_def $build_dir/3_1_place_global.def
write_verilog $build_dir/3_1_place_global.v
