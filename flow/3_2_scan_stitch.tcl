# ----------------------------------------------------------------------------
# 3_2_scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/3_1_place_global.odb

set block [ord::get_db_block]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc bare_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# ---------------------------------------------------------------- chain ends
# Heads are the bits of the SCAN_IN word register, tails the links that
# feed the SCAN_OUT word, and the enable link drives every SE pin.
set heads {}
set links {}
set enable_link ""
foreach inst [$block getInsts] {
    set name [bare_name $inst]
    if {[regexp {^u_test\.scan_in_q\[(\d+)\]} $name -> chain]} {
        dict set heads $chain [pin_net $inst Q]
    } elseif {[regexp {^u_test\.gen_chain\[(\d+)\]\.u_link\.u_cell$} $name -> chain]} {
        dict set links $chain $inst
    } elseif {$name eq "u_test.u_scan_enable_link.u_cell"} {
        set enable_link $inst
    }
}
if {[dict size $heads] != $scan_chains || [dict size $links] != $scan_chains || $enable_link eq ""} {
    error "scan stitch: found [dict size $heads] heads, [dict size $links] links and enable link '$enable_link'"
}
set enable_net [pin_net $enable_link X]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_enable_tree]
    [$enable_link findITerm X] connect $enable_net
}

# ---------------------------------------------------------------- clock of each flop
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The driving flop or gate of a net, through buffers.
proc source_of {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [string match *buf* [[$driver getMaster] getName]]} {
        set driver [driver_of [pin_net $driver A]]
    }
    return $driver
}

# The root gate is the clock gate whose clock comes from the clk port.
set root_gate ""
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk ne "NULL" && [llength [[pin_net $inst CLK] getBTerms]] > 0} {
        set root_gate $inst
    }
}
set root_gate_name [bare_name $root_gate]

# Walk from a clock pin back through clock gates and buffers.  A chained
# flop must reach the root gate without an inverter, so that every chain
# shifts on the same rising edge of clk_core, and each functional gate on
# the way must be held open by scan mode.
proc clock_path {inst} {
    global root_gate_name
    set path {}
    set net [pin_net $inst CLK]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            lappend path [$net getName]
            return $path
        }
        set master [[$driver getMaster] getName]
        lappend path [bare_name $driver]
        if {[bare_name $driver] eq $root_gate_name} {
            return $path
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set test_enable [source_of [pin_net $driver SCE]]
            if {$test_enable eq "" || ![string match u_test.scan_mode_q* [bare_name $test_enable]]} {
                error "scan stitch: clock gate [bare_name $driver] is not opened by scan mode"
            }
            set net [pin_net $driver CLK]
        } elseif {[string match *buf* $master]} {
            set net [pin_net $driver A]
        } else {
            error "scan stitch: clock of [bare_name $inst] passes $master [bare_name $driver]"
        }
    }
    return $path
}

# ---------------------------------------------------------------- scan flops
set flops {}
set branches {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set path [clock_path $inst]
    if {[lindex $path end] ne $root_gate_name} {
        error "scan stitch: [bare_name $inst] is clocked by [lindex $path end], not behind $root_gate_name"
    }
    dict incr branches [lindex $path 0]

    # A flop whose D comes straight from a flop of another clock is the
    # first stage of a synchronizer and may not be chained.
    set data [pin_net $inst D]
    foreach iterm [expr {$data eq "NULL" ? {} : [$data getITerms]}] {
        set source [$iterm getInst]
        if {[$iterm isOutputSignal] && [$source findITerm CLK] ne "NULL" && [$source findITerm GCLK] eq "NULL"} {
            if {[lindex [clock_path $source] end] ni [list $root_gate_name clk]} {
                error "scan stitch: [bare_name $inst] synchronizes [bare_name $source]"
            }
        }
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]

# ---------------------------------------------------------------- order
# The flops are cut west to east into one column per chain, with counts
# that differ by one at most.  Each chain runs south through the west half
# of its column and north again through the east half, in bands two rows
# high, so that it starts and ends near the north edge where the test
# controller sits.
set dbu  [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_rows * $row_height * $dbu)}]

proc serpentine {flops band north_first} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set key [expr {$north_first ? -$row : $row}]
        lappend keyed [list $key [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set by_x  [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
    set column [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set west [lrange $column 0 [expr {$half - 1}]]
    set east [lrange $column $half end]
    dict set chains $chain [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# ---------------------------------------------------------------- stitch
# SCD of the first flop takes the head, each later SCD the Q before it,
# and the link takes the last Q in place of the head.
foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $enable_net
}
set order [open $build_dir/3_2_scan_chains.txt w]
puts $order [format "%-6s %-6s %s" chain index instance]
dict for {chain members} $chains {
    set previous [dict get $heads $chain]
    set index 0
    foreach flop $members {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $inst Q]
        puts $order [format "%-6d %-6d %s" $chain $index [bare_name $inst]]
        incr index
    }
    set link [dict get $links $chain]
    [$link findITerm A] disconnect
    [$link findITerm A] connect $previous
}
close $order

# Later repairs may not remove the links, which nothing else holds.
foreach link [concat [dict values $links] $enable_link] {
    $link setDoNotTouch 1
}

# ---------------------------------------------------------------- report
set report [open $build_dir/3_2_scan_stitch.txt w]
puts $report [format "%-28s %6d" "scan flops" $flop_count]
puts $report [format "%-28s %6d" "chains" $scan_chains]
dict for {chain members} $chains {
    set first [lindex $members 0 0]
    set last  [lindex $members end 0]
    puts $report [format "chain %-2d %6d flops  %s .. %s" $chain [llength $members] [bare_name $first] [bare_name $last]]
}
puts $report "Clock branches of the chained flops, all below $root_gate_name"
dict for {branch count} $branches {
    puts $report [format "  %-48s %6d" $branch $count]
}
close $report
puts [read [open $build_dir/3_2_scan_stitch.txt]]

write_db  $build_dir/3_2_scan_stitch.odb
write_verilog $build_dir/3_2_scan_stitch.v
