# ----------------------------------------------------------------------------
# 2_4_pin_place.tcl  Block pins by edge and port prefix
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/2_3_scan_swap.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ---------------------------------------------------------------- order
# Each edge lists its pins from north to south (west and east edges) or
# from west to east (north edge).  A bus is listed from its top bit.
proc bus_bits {port width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$port\[$bit\]"
    }
    return $bits
}

set west_pins [concat [bus_bits pix_in_depth 14] pix_in_valid clk rst_n \
                      pix_in_sof pix_in_sol pix_in_eol pix_in_eof [bus_bits pix_in_amp 12]]
set east_pins [concat [bus_bits pix_out_depth 14] pix_out_valid \
                      pix_out_sof pix_out_sol pix_out_eol pix_out_eof [bus_bits pix_out_code 2]]
set north_pins [concat reg_clk reg_rst_n reg_req reg_write [bus_bits reg_addr 8] \
                       [bus_bits reg_wdata 16] reg_ack [bus_bits reg_rdata 16]]

# Every port of the netlist is on exactly one edge, by its prefix.
set listed [concat $west_pins $east_pins $north_pins]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {$name ni $listed} {
        error "pin placement: port $name is on no edge"
    }
}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin placement: $name is listed but the netlist has no such port"
    }
}

# ---------------------------------------------------------------- west and east
# Pins sit on tracks.  The pixel pins are centred on the band between the
# strips, and the east edge starts at the same height, so every depth bit
# leaves at the height where it came in.
proc on_track {position track} {
    lassign $track offset pitch
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}
set middle [expr {$die_height / 2}]
set west_top [on_track [expr {$middle + ([llength $west_pins] - 1) * $pin_pitch_west_east / 2}] $track_y]

set y $west_top
foreach name $west_pins {
    place_pin -pin_name $name -layer $pin_layer_west_east -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $pin_width]
    set y [expr {$y - $pin_pitch_west_east}]
}
set y $west_top
foreach name $east_pins {
    place_pin -pin_name $name -layer $pin_layer_west_east -location [list [expr {$die_width - $pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $pin_width]
    set y [expr {$y - $pin_pitch_west_east}]
}

# ---------------------------------------------------------------- north
# The register port sits in the gap of the north strip, centred on it.
set gap_left  ""
set gap_right ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMax] < [$die yMax] / 2} {
        continue
    }
    set lx [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set ux [expr {double([[$inst getBBox] xMax]) / $dbu}]
    if {$ux < $die_width / 2 && ($gap_left eq "" || $ux > $gap_left)} {
        set gap_left $ux
    }
    if {$lx > $die_width / 2 && ($gap_right eq "" || $lx < $gap_right)} {
        set gap_right $lx
    }
}
set north_span [expr {([llength $north_pins] - 1) * $pin_pitch_north}]
if {$north_span > $gap_right - $gap_left - 2 * $halo_side} {
    error "pin placement: the register port needs $north_span um, the gap is [expr {$gap_right - $gap_left}] um"
}
set x [on_track [expr {($gap_left + $gap_right - $north_span) / 2}] $track_x]
foreach name $north_pins {
    place_pin -pin_name $name -layer $pin_layer_north -location [list $x [expr {$die_height - $pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth]
    set x [expr {$x + $pin_pitch_north}]
}

# ---------------------------------------------------------------- hand-off
# The pin orders for the neighbours, with each pin's centre as placed.
foreach edge {west east north} {
    set file [open $build_dir/pins_$edge.txt w]
    puts $file [format "%-6s %-18s %-7s %10s %10s" order pin layer x_um y_um]
    set order 0
    foreach name [set ${edge}_pins] {
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $file [format "%-6d %-18s %-7s %10.2f %10.2f" [incr order] $name [[$box getTechLayer] getName] $x $y]
    }
    close $file
}

write_db $build_dir/2_4_pin_place.odb
