# ----------------------------------------------------------------------------
# 7_1_abstract.tcl  LEF abstract of the routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db $build_dir/6_final.odb

set lef_file $::env(FPF_HANDOFF)/$design_top.lef
set tech  [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The layout tool writes the pins with their antenna figures, the ten
# TopMetal2 supply taps among them.  Its obstructions are replaced below.
write_abstract_lef -bloat_occupied_layers $lef_file

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect {box} {
    return [join [lmap value $box { microns $value }]]
}

# ---------------------------------------------------------------- pins
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# ---------------------------------------------------------------- signal layers
# Metal1 to Metal5 are closed over the whole block, except for a notch round
# each signal pin, one spacing wide, through which the neighbour reaches it.
lassign [split $signal_layers -] first_layer last_layer
set signal_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {$name eq $first_layer || [llength $signal_names]} {
        lappend signal_names $name
    }
    if {$name eq $last_layer} {
        break
    }
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions [dict create]
foreach name $signal_names {
    set spacing [[$tech findLayer $name] getSpacing]
    lassign $die_box left bottom right top
    set notches {west {} east {} south {} north {}}
    foreach box [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}] {
        lassign $box x1 y1 x2 y2
        set grown [list [expr {max($x1 - $spacing, $left)}] [expr {max($y1 - $spacing, $bottom)}] \
                        [expr {min($x2 + $spacing, $right)}] [expr {min($y2 + $spacing, $top)}]]
        if {$x1 == $left} {
            dict lappend notches west $grown
        } elseif {$x2 == $right} {
            dict lappend notches east $grown
        } elseif {$y1 == $bottom} {
            dict lappend notches south $grown
        } elseif {$y2 == $top} {
            dict lappend notches north $grown
        } else {
            error "abstract: a $name pin at ([rect $box]) lies on no edge of the block"
        }
    }

    # Each edge with notches gets a band as deep as its deepest notch, split
    # between the notches, and the rest of the block is one rectangle.
    set inner $die_box
    foreach {edge boxes} $notches {
        if {![llength $boxes]} {
            continue
        }
        switch $edge {
            west  { set depth [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
                    lset inner 0 $depth
                    set band [list $left $bottom $depth $top] }
            east  { set depth [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
                    lset inner 2 $depth
                    set band [list $depth $bottom $right $top] }
            south { set depth [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
                    lset inner 1 $depth
                    set band [list $left $bottom $right $depth] }
            north { set depth [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
                    lset inner 3 $depth
                    set band [list $left $depth $right $top] }
        }
        set along [expr {$edge in {west east} ? 1 : 0}]
        set start [lindex $band $along]
        foreach box [lsort -integer -index $along $boxes] {
            if {[lindex $box $along] > $start} {
                set piece $band
                lset piece $along $start
                lset piece [expr {$along + 2}] [lindex $box $along]
                dict lappend obstructions $name $piece
            }
            set start [expr {max($start, [lindex $box [expr {$along + 2}]])}]
        }
        if {$start < [lindex $band [expr {$along + 2}]]} {
            set piece $band
            lset piece $along $start
            dict lappend obstructions $name $piece
        }
    }
    dict lappend obstructions $name $inner
}

# ---------------------------------------------------------------- supply straps
# Above Metal5 the block holds only its supply straps, which are closed as
# drawn.  The taps are pins and stay open.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set name [[$sbox getTechLayer] getName]
            if {$name in $signal_names} {
                continue
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[dict exists $pin_boxes $name] && $box in [dict get $pin_boxes $name]} {
                continue
            }
            dict lappend obstructions $name $box
        }
    }
}

# ---------------------------------------------------------------- write
set stream [open $lef_file]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set end   [string first "\nEND $design_top\n" $text]
if {$start < 0 || $end < 0} {
    error "abstract: $lef_file has no obstruction section to replace"
}

set section "\n  OBS\n"
set counts {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![dict exists $obstructions $name]} {
        continue
    }
    set boxes [lsort -unique [dict get $obstructions $name]]
    set boxes [lsort -integer -index 0 [lsort -integer -index 1 $boxes]]
    append section "    LAYER $name ;\n"
    foreach box $boxes {
        append section "      RECT [rect $box] ;\n"
    }
    lappend counts "$name [llength $boxes]"
}
append section "  END"

set stream [open $lef_file w]
puts -nonewline $stream [string range $text 0 $start-1]$section[string range $text $end end]
close $stream
puts "abstract: obstruction rectangles by layer: [join $counts {, }]"
