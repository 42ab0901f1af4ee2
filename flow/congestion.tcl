# ----------------------------------------------------------------------------
# congestion.tcl  Global-route usage per GCell of the final layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $mode_sdc($repair_mode)
unset_case_analysis [get_pins $repair_free_pins]
source $layer_rc_script
set_thread_count $thread_count
set_routing_layers -signal $signal_layers

set out_dir $::env(FPF_CONGESTION_DIR)
file mkdir $out_dir

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------- route
# The routes are taken again with the flow's layer adjustments and timing,
# in this session alone.  The database on disk is never written.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# ---------------------------------------------------------------- GCells
# The router counts the tracks under blockages and the share held back by
# the layer adjustment as used, so a ratio of 1.0 is its overflow line.
set grid [$block getGCellGrid]
set edges_x [concat [$grid getGridX] [$die xMax]]
set edges_y [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $edges_x] - 1}]
set rows    [expr {[llength $edges_y] - 1}]

set report_layers {Metal2 Metal3 Metal4 Metal5}
set file [open $out_dir/gcells.tsv w]
puts $file "layer\tx0\ty0\tx1\ty1\tcapacity\tusage"
foreach layer_name $report_layers {
    set layer [$tech findLayer $layer_name]
    for {set i 0} {$i < $columns} {incr i} {
        set x0 [expr {[lindex $edges_x $i] / double($dbu)}]
        set x1 [expr {[lindex $edges_x $i+1] / double($dbu)}]
        for {set j 0} {$j < $rows} {incr j} {
            puts $file [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%g\t%g" $layer_name $x0 \
                            [expr {[lindex $edges_y $j] / double($dbu)}] $x1 \
                            [expr {[lindex $edges_y $j+1] / double($dbu)}] \
                            [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
        }
    }
}
close $file

# The share of each layer held back, so that the picture can show usage
# against the tracks that the router was allowed.
set file [open $out_dir/layers.tsv w]
puts $file "layer\tadjustment"
foreach layer_name $report_layers {
    set adjustment 0.0
    if {[dict exists $layer_adjustments $layer_name]} {
        set adjustment [dict get $layer_adjustments $layer_name]
    }
    puts $file "$layer_name\t$adjustment"
}
close $file

# ---------------------------------------------------------------- floorplan
# Die, macro outlines with the layers that their obstructions close, and
# the supply straps above the signal layers.
proc microns {box} {
    global dbu
    return [format "%.2f\t%.2f\t%.2f\t%.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set file [open $out_dir/floorplan.tsv w]
puts $file "kind\tname\tx0\ty0\tx1\ty1\tlayers"
puts $file "die\t[$block getName]\t[microns $die]\t"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set closed {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $closed} {
            lappend closed [$layer getName]
        }
    }
    puts $file "macro\t[string map {\\ {}} [$inst getName]]\t[microns [$inst getBBox]]\t[join [lsort $closed] ,]"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer in {Metal5 TopMetal1}} {
                puts $file "strap\t[$net getName]\t[microns $wire]\t$layer"
            }
        }
    }
}
close $file

# ---------------------------------------------------------------- cells
# Cell centres by unit, the first part of the flat instance name.  Flat
# synthesis keeps only the registers' names, so the unnamed logic, tree and
# repair cells are listed as such.
set file [open $out_dir/cells.tsv w]
puts $file "unit\tx\ty"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(gen_engine\[[0-9]+\]\.[^.]+|[^.]+)\.} $name -> unit]} {
        set unit (unnamed)
    }
    set box [$inst getBBox]
    puts $file [format "%s\t%.1f\t%.1f" $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $file

puts "congestion: $columns x $rows GCells on Metal2 to Metal5 written to $out_dir"
