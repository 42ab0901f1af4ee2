# ----------------------------------------------------------------------------
# eco_2_place.tcl  New cells placed, clocked and chained
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco_settings.tcl
source flow/libraries.tcl
set released_dir $::env(FPF_RELEASED)
set eco_dir      $build_dir
read_db $eco_dir/eco_1_patch.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc bare_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set touched [dict create]
foreach name [split [string trim [read [open $eco_dir/eco_1_touched.txt]]] \n] {
    dict set touched $name 1
}
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

set new_cells {}
foreach name [split [string trim [read [open $eco_dir/eco_1_added.txt]]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco place: added cell $name is not in the database"
    }
    lappend new_cells $inst
}
set new_flops [lmap inst $new_cells {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]

# ---------------------------------------------------------------- fill out
# Fill cells take every free site, so they leave before the new cells are
# legalized and come back after routing.  Their names follow the site, so
# the fill of 1.0 returns unchanged wherever no new cell stands.
remove_fillers

# ---------------------------------------------------------------- first places
# Each new cell starts at the centre of the placed cells that it shares a
# net with.  Nets of more than ten pins (reset, scan enable) would pull every
# new flop to the same point and are left out, and so are cells farther
# from the model register than eco_reach_um: the far output registers would
# string the counters' logic out along its wires, which repair buffers
# instead.
# Cells whose neighbours are all new follow in later passes.
set model_names [lsort -unique [lmap line [split [string trim [read [open $eco_dir/eco_1_models.txt]]] \n] { lindex $line 1 }]]
if {[llength $model_names] != 1} {
    error "eco place: the new flops follow [llength $model_names] model registers, the clock tree one"
}
set model [$block findInst [lindex $model_names 0]]
lassign [$model getLocation] anchor_x anchor_y
set reach [expr {round($eco_reach_um * $dbu)}]
set placed [dict create]
foreach inst $new_cells {
    dict set placed [$inst getName] 0
}
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 10} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $placed $name] && ![dict get $placed $name]} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                if {abs($x - $anchor_x) + abs($y - $anchor_y) > $reach} {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
dict for {name done} $placed {
    if {!$done} {
        error "eco place: $name has no placed neighbour"
    }
}

# ---------------------------------------------------------------- clock
# The new flops get leaf buffers of their own, eight to a leaf, below one
# new buffer on the net above the buffer that drives the model register's
# leaf, so they lie as deep in the tree as the model does.
set model_leaf [driver_of [[$model findITerm CLK] getNet]]
set model_node [driver_of [[$model_leaf findITerm A] getNet]]
set tree_net   [[$model_node findITerm A] getNet]
set leaf_master [$model_leaf getMaster]
set node_master [$model_node getMaster]

proc centre {insts} {
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc tree_buffer {name master input location type} {
    global block new_cells
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType $type
    [$inst findITerm X] connect $output
    lappend new_cells $inst
    return $output
}

set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops]
set groups {}
for {set start 0} {$start < [llength $by_x]} {incr start $cts_cluster_size} {
    lappend groups [lrange $by_x $start [expr {$start + $cts_cluster_size - 1}]]
}
set node_net [tree_buffer eco_clock_node $node_master $tree_net [centre $new_flops] CLOCK]
touch $tree_net
set leaf 0
foreach group $groups {
    set leaf_net [tree_buffer eco_clock_leaf_[incr leaf] $leaf_master $node_net [centre $group] CLOCK]
    foreach flop $group {
        [$flop findITerm CLK] connect $leaf_net
    }
}

# ---------------------------------------------------------------- reset and scan enable
# The model's reset and scan-enable nets are full.  Each tree gets a new
# buffer on the nearest net above the model that has room for one more
# load, and a leaf buffer for each group of the clock leaves.
proc loads_of {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc net_with_room {net} {
    global cts_cluster_size
    while {[loads_of $net] >= $cts_cluster_size} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match *buf* [[$driver getMaster] getName]]} {
            error "eco place: no net with room above [$net getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set branch_node_master [$db findMaster $eco_branch_node]
set branch_leaf_master [$db findMaster $eco_branch_leaf]
foreach {pin label} {RESET_B reset SCE scan_enable} {
    set trunk [net_with_room [[$model findITerm $pin] getNet]]
    touch $trunk
    set node [tree_buffer eco_${label}_node $branch_node_master $trunk [centre $new_flops] SIGNAL]
    set branch 0
    foreach group $groups {
        set leaf_net [tree_buffer eco_${label}_leaf_[incr branch] $branch_leaf_master $node [centre $group] SIGNAL]
        foreach flop $group {
            [$flop findITerm $pin] connect $leaf_net
        }
    }
}

# ---------------------------------------------------------------- scan chains
# Three new flops join each chain between its last flop and its SCAN_OUT
# link, so every chain grows by three and the ends stay where they were.
set chain_lines [lrange [split [string trim [read [open $released_dir/3_2_scan_chains.txt]]] \n] 1 end]
set chains [dict create]
foreach line $chain_lines {
    lassign $line chain index name
    dict lappend chains $chain $name
}
set per_chain [expr {[llength $new_flops] / [dict size $chains]}]
if {$per_chain * [dict size $chains] != [llength $new_flops]} {
    error "eco place: [llength $new_flops] new flops do not share evenly over [dict size $chains] chains"
}
set by_name [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
set order [open $eco_dir/3_2_scan_chains.txt w]
puts $order [format "%-6s %-6s %s" chain index instance]
dict for {chain members} $chains {
    set link [$block findInst "u_test.gen_chain\\\[$chain\\\].u_link.u_cell"]
    if {$link eq "NULL"} {
        error "eco place: no link for chain $chain"
    }
    set tail_net [[$link findITerm A] getNet]
    touch $tail_net
    $link setDoNotTouch 0
    [$link findITerm A] disconnect
    set previous $tail_net
    set joined [lrange $by_name [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    foreach flop $joined {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    [$link findITerm A] connect $previous
    $link setDoNotTouch 1
    set index 0
    foreach name [concat $members [lmap flop $joined { bare_name $flop }]] {
        puts $order [format "%-6d %-6d %s" $chain $index $name]
        incr index
    }
}
close $order

# ---------------------------------------------------------------- legalize
# Every released cell is locked, so only the new cells move.
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set released_places {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
        continue
    }
    lappend released_places [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
source flow/supply.tcl
detailed_placement
set moved 0
foreach entry $released_places {
    lassign $entry inst status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved} {
    error "eco place: $moved released cells moved in legalization"
}
check_placement -verbose

# ---------------------------------------------------------------- report
set report [open $eco_dir/eco_2_place.txt w]
puts $report [format "%-32s %6d" "new cells placed" [llength $new_cells]]
puts $report [format "%-32s %6d" "new flops clocked" [llength $new_flops]]
puts $report [format "%-32s %6d" "new clock leaves" $leaf]
puts $report [format "%-32s %6d" "flops added to each chain" $per_chain]
puts $report [format "%-32s %6d" "released cells moved" $moved]
set xs [lmap inst $new_cells { expr {[lindex [$inst getLocation] 0] / double($dbu)} }]
set ys [lmap inst $new_cells { expr {[lindex [$inst getLocation] 1] / double($dbu)} }]
puts $report [format "%-32s %.1f .. %.1f x %.1f .. %.1f um" "new cells within" \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
close $report
puts [read [open $eco_dir/eco_2_place.txt]]

set listing [open $eco_dir/eco_2_added.txt w]
puts $listing [join [lmap inst $new_cells { $inst getName }] \n]
close $listing
set listing [open $eco_dir/eco_2_touched.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

write_db  $eco_dir/eco_2_place.odb
write_def $eco_dir/eco_2_place.def
