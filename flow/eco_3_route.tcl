# ----------------------------------------------------------------------------
# eco_3_route.tcl  Repair and routing of the changed nets only
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco_settings.tcl
source flow/libraries.tcl
set eco_dir $build_dir
read_db $eco_dir/eco_2_place.odb
set ::clock_tree_built 1
read_sdc $mode_sdc($repair_mode)
unset_case_analysis [get_pins $repair_free_pins]
source $layer_rc_script
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

proc names_in {file} {
    set names [dict create]
    foreach name [split [string trim [read [open $file]]] \n] {
        dict set names $name 1
    }
    return $names
}
set new_cells [names_in $eco_dir/eco_2_added.txt]
set touched   [names_in $eco_dir/eco_2_touched.txt]

# ---------------------------------------------------------------- hold the release
# Repair may size, buffer or move only the new cells and the nets whose
# pins changed.  Every other cell and net is held, and released cells are
# locked in place.  The flags of the release are put back at the end.
set held_cells {}
set held_nets {}
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        continue
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend statuses $inst
    }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $touched $name] || [$net getWire] eq "NULL"} {
        lappend changed_nets $net
        continue
    }
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# ---------------------------------------------------------------- old wires
# Wires come out only on nets whose pins changed.
set wires_removed 0
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires_removed
    }
}

# ---------------------------------------------------------------- repair
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
source flow/supply.tcl
global_route -end_incremental
estimate_parasitics -global_routing

set report [open $eco_dir/eco_3_route.txt w]
puts $report "Changed nets routed globally, $repair_mode constraints"
puts $report [format "  %-36s %8.3f ns" "setup worst slack" [worst_slack -max]]
foreach scene {slow fast} {
    puts $report [format "  %-36s %8.3f ns" "hold worst slack, $scene" [worst_slack -min -scene $scene]]
}
puts $report [format "  %-36s %8d" "nets whose wires were removed" $wires_removed]

# ---------------------------------------------------------------- detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_dir/5_2_route_drc.rpt

set antenna_rounds 0
while {[check_antennas -report_file $eco_dir/eco_3_antennas.txt] > 0} {
    if {$antenna_rounds >= $antenna_round_limit} {
        error "eco route: antenna violations left after $antenna_rounds rounds"
    }
    repair_antennas $antenna_cell
    detailed_placement
    source flow/supply.tcl
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $eco_dir/5_2_route_drc.rpt
    incr antenna_rounds
}

# ---------------------------------------------------------------- added cells
# The cells that repair and antenna repair added join the list of new cells,
# and new cells that repair took out again leave it.
set listing [open $eco_dir/eco_3_added.txt w]
foreach name [dict keys $new_cells] {
    if {[$block findInst $name] ne "NULL"} {
        puts $listing $name
    }
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        puts $listing [$inst getName]
        incr repair_cells
    }
}
close $listing

# ---------------------------------------------------------------- release flags
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $statuses {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
source flow/supply.tcl
check_placement -verbose

puts $report [format "  %-36s %8d" "cells added by repair" $repair_cells]
puts $report [format "  %-36s %8d" "antenna rounds" $antenna_rounds]
close $report
puts [read [open $eco_dir/eco_3_route.txt]]

write_db $eco_dir/eco_3_route.odb
