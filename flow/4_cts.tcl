# ----------------------------------------------------------------------------
# 4_cts.tcl  Clock trees, SRAM clock lead and timing repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/3_3_place_detail.odb
read_sdc $mode_sdc($repair_mode)
unset_case_analysis [get_pins $repair_free_pins]
source $layer_rc_script
source flow/corner_rc.tcl
set_thread_count $thread_count
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- SRAM clock pins
# The SRAMs' clock pins, of the memory port and of the BIST port, leave the
# clk net while the register tree is built, since the tree builder would
# balance them with the registers.
set sram_clock_pins {A_CLK A_BIST_CLK}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        foreach pin $sram_clock_pins {
            [$inst findITerm $pin] disconnect
        }
        lappend srams $inst
    }
}

# ---------------------------------------------------------------- register trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- SRAM tree
# The SRAMs get a second tree of clk, from a root beside the clock port.
# Each node below it splits its SRAMs across their longer spread and sits
# at their centre, down to leaf buffers that drive a few SRAMs each.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set buffer_master [$db findMaster $sram_clock_buffer]

proc new_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

proc pin_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc branch {name pins input} {
    global buffer_master sram_leaf_srams sram_clock_pins
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set output [new_buffer $name $buffer_master $x $y $input]
    if {[llength $pins] <= $sram_leaf_srams} {
        foreach pin $pins {
            foreach clock_pin $sram_clock_pins {
                [[lindex $pin 0] findITerm $clock_pin] connect $output
            }
        }
        return $output
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    branch ${name}_0 [lrange $sorted 0 [expr {$half - 1}]] $output
    branch ${name}_1 [lrange $sorted $half end] $output
    return $output
}

set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {[$port_box xMax] / double($dbu) + $sram_root_offset}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk [new_buffer sram_clock_root $buffer_master $root_x $root_y [$clock_port getNet]]
set root [driver_of $trunk]
set sram_pins [lmap sram $srams { concat $sram [pin_centre [$sram findITerm A_CLK]] }]
branch sram_clock $sram_pins $trunk
source flow/supply.tcl

# ---------------------------------------------------------------- SRAM lead
# Arrivals are taken midway between early and late, as the port budgets
# take them.  Delay cells go in ahead of the root, so that the root still
# drives the long wire, while each brings the SRAMs' mean arrival nearer
# to the lead.
proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc sram_mean {scene} {
    global srams
    set total 0.0
    foreach sram $srams {
        set total [expr {$total + [arrival [get_pins "[$sram getName]/A_CLK"] $scene]}]
    }
    return [expr {$total / [llength $srams]}]
}

# The register mean is taken first, since it brings every clock arrival
# up to date.
proc sram_lead {} {
    set register_mean [mean_clock_arrival clk slow]
    return [expr {$register_mean - [sram_mean slow]}]
}

set ::clock_tree_built 1
read_sdc $mode_sdc($repair_mode)
unset_case_analysis [get_pins $repair_free_pins]
estimate_parasitics -placement
set delay_cells 0
while {1} {
    set excess [expr {[sram_lead] - $sram_clock_lead}]
    if {$excess <= 0} {
        break
    }
    if {$delay_cells >= $sram_delay_limit} {
        error "clock tree: SRAM clock lead still [format %.3f $excess] ns over after $delay_cells delay cells"
    }
    insert_buffer -load_pins [get_pins [$root getName]/A] -buffer_cell $sram_clock_delay \
        -buffer_name sram_clock_delay -net_name sram_clock_padded \
        -location [list $root_x $root_y]
    source flow/supply.tcl
    estimate_parasitics -placement

    # A cell that overshoots by more than the excess it took away comes out.
    set overshoot [expr {$sram_clock_lead - [sram_lead]}]
    if {$overshoot > $excess} {
        set delay [driver_of [[$root findITerm A] getNet]]
        set padded [[$root findITerm A] getNet]
        set input [[$delay findITerm A] getNet]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $input
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $padded
        estimate_parasitics -placement
        break
    }
    incr delay_cells
}
foreach inst [$block getInsts] {
    if {[string match sram_clock* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------- setup repair
# Port budgets now count from the tree's mean arrival.  Nets that only the
# test modes drive get their slew repaired here too.
repair_design
repair_timing -setup

proc worst_hold {scene pins} {
    set worst 1e30
    set where ""
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -to $pins \
                          -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end slack] * 1e9 < $worst} {
            set worst [expr {[$path_end slack] * 1e9}]
            set where [get_full_name [$path_end pin]]
        }
    }
    return [list $worst $where]
}

set sram_inputs [get_pins [lmap sram $srams { string cat [$sram getName] /A_* }] -filter "direction == input"]
set tree_hold {}
foreach scene {slow fast} {
    dict set tree_hold $scene [worst_hold $scene $sram_inputs]
}

# ---------------------------------------------------------------- SRAM hold
# Hold into the SRAMs binds at the fast corner.  A net that carries
# several SRAM inputs short of the margin first gets one delay cell ahead
# of its fan-out: at the input of the buffer that drives it, so that the
# buffer still drives the SRAM pins, or else ahead of the SRAM loads
# themselves.  repair_timing closes the rest.
proc hold_slack {pin} {
    set slack 1e30
    foreach scene {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -to $pin \
                              -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {min($slack, [$path_end slack] * 1e9)}]
        }
    }
    return $slack
}

set short_nets {}
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in $sram_clock_pins} {
            continue
        }
        set pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
        if {[hold_slack $pin] < $hold_margin} {
            dict set short_nets [$net getName] $net
        }
    }
}

set hold_cells 0
dict for {name net} $short_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] < 2} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match *buf* [[$driver getMaster] getName]]} {
        set loads [get_pins "[$driver getName]/A"]
    }
    insert_buffer -load_pins $loads -buffer_cell $sram_hold_delay -buffer_name sram_hold_delay \
        -net_name sram_hold_padded
    incr hold_cells
}
source flow/supply.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- hold repair
# Slew repair comes first, since a driver that it makes stronger takes
# hold slack away.
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- report
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}

set report [open $build_dir/4_cts.txt w]
puts $report "Clock tree, placement parasitics, $repair_mode constraints"
foreach scene {slow fast} {
    puts $report [format "  %-36s %8.3f ns" "register mean arrival, $scene" [mean_clock_arrival clk $scene]]
    puts $report [format "  %-36s %8.3f ns" "SRAM mean arrival, $scene" [sram_mean $scene]]
}
puts $report [format "  %-36s %8d" "SRAM clock delay cells" $delay_cells]
puts $report [format "  %-36s %8d" "SRAM hold delay cells, shared nets" $hold_cells]
puts $report [format "  %-36s %8.3f ns" "setup worst slack" [worst_slack -max]]
puts $report [format "  %-36s %8.3f ns" "setup total negative slack" [total_negative_slack -max]]
foreach scene {slow fast} {
    lassign [dict get $tree_hold $scene] slack where
    puts $report [format "  %-36s %8.3f ns  %s" "SRAM input hold after tree, $scene" $slack $where]
}
foreach scene {slow fast} {
    puts $report [format "  %-36s %8.3f ns" "hold worst slack, $scene" [worst_slack -min -scene $scene]]
    lassign [worst_hold $scene $sram_inputs] slack where
    puts $report [format "  %-36s %8.3f ns  %s" "SRAM input hold after repair, $scene" $slack $where]
}
puts $report [format "  %-36s %8.0f um2" "cell area" $cell_area]
puts $report "SRAM clock arrivals against the register mean at the slow corner"
set register_mean [mean_clock_arrival clk slow]
foreach sram $srams {
    set at [arrival [get_pins "[$sram getName]/A_CLK"] slow]
    puts $report [format "  %-58s %8.3f %8.3f" [string map {\\ ""} [$sram getName]] $at [expr {$at - $register_mean}]]
}
close $report
puts [read [open $build_dir/4_cts.txt]]

report_cts -out_file $build_dir/4_cts_tree.txt
write_db $build_dir/4_cts.odb
