# ----------------------------------------------------------------------------
# 7_10_spare_cells.tcl  Spare cells of the final layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db $build_dir/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- spares
# The spare cell stage names each cell spare_UNIT_CLUSTER_KINDn, its tie
# cells included.
set rows {}
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_(.+)_(\d+))_[a-z]+\d+$} $name -> cluster unit index]} {
        continue
    }
    if {![$inst isPlaced]} {
        puts "FAIL: spare cell $name is not placed"
        exit 1
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                      [$inst getOrient] $cluster $unit]
    dict incr clusters $cluster
}
if {![llength $rows]} {
    puts "FAIL: the final layout holds no spare cell"
    exit 1
}

# ---------------------------------------------------------------- list
set file [open $::env(FPF_SPARES) w]
puts $file "# $design_top spare cells of the final layout, [llength $rows] cells in [dict size $clusters] clusters."
puts $file "# Position is the cell's lower left corner in um from the die's lower left corner."
puts $file "# Inputs are tied through the cluster's tie cells and outputs are left open."
if {[info exists ::env(FPF_CHANGE_LIST)]} {
    puts $file "# Spares named in $::env(FPF_CHANGE_LIST) are used and connected as given there."
}
puts $file [format "%-28s %-18s %10s %10s %-6s %-20s %s" name cell x_um y_um orient cluster unit]
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name master x y orient cluster unit
    puts $file [format "%-28s %-18s %10.3f %10.3f %-6s %-20s %s" $name $master $x $y $orient $cluster $unit]
}
close $file
puts "spare cells: [llength $rows] in [dict size $clusters] clusters"
