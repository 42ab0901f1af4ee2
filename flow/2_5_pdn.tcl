# ----------------------------------------------------------------------------
# 2_5_pdn.tcl  Power grid and its TopMetal2 supply taps
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/2_4_pin_place.odb
source flow/supply.tcl

set tech  [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# ---------------------------------------------------------------- strap positions
# Offsets locate the centre of the first VDD strap, from the core's corner.
# TopMetal1 pairs are centred on multiples of 1/24 of the block width, so
# that every tap fraction (sixths and thirds) falls on a pair.
set vertical_pitch  [expr {round($die_width / $vertical_pairs * 200) / 200.0}]
set vertical_offset [expr {$vertical_pitch - $vertical_spacing / 2 - $vertical_width / 2 - $core_left}]

# TopMetal2 pairs are centred north-south and stay clear of the taps.
set pair_height      [expr {2 * $horizontal_width + $horizontal_spacing}]
set horizontal_pairs [expr {int(($core_height - 2 * ($tap_height + $horizontal_spacing) - $pair_height) / $horizontal_pitch) + 1}]
set horizontal_offset [expr {($core_height - ($horizontal_pairs - 1) * $horizontal_pitch - $pair_height + $horizontal_width) / 2}]
set horizontal_offset [expr {round($horizontal_offset * 200) / 200.0}]

# ---------------------------------------------------------------- core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $vertical_layer -width $vertical_width -spacing $vertical_spacing \
    -pitch $vertical_pitch -offset $vertical_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer $horizontal_layer -width $horizontal_width -spacing $horizontal_spacing \
    -pitch $horizontal_pitch -offset $horizontal_offset -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $vertical_layer]
add_pdn_connect -grid core -layers [list $vertical_layer $horizontal_layer]

# ---------------------------------------------------------------- SRAM grid
# The SRAM supplies are Metal4 pins that run north-south, most of them only
# along the pin edge, so Metal5 straps cross every macro at a short pitch.
define_pdn_grid -name sram -macro -cells $sram_master
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $vertical_layer]

# The taps below are the block's only supply pins.
pdngen -dont_add_pins

# ---------------------------------------------------------------- supply taps
# Each tap is a TopMetal2 block pin on the die edge, drawn over the
# TopMetal1 strap of its own net and joined to it by a TopVia2 array.
# Cut pitch and enclosure follow the technology's TopVia2 array rule.
set via        [$tech findVia TopVia2EWNS]
set tap_layer_object [$tech findLayer $tap_layer]
set via_pitch  1.96
set via_margin 0.95

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

set tap_table [open $build_dir/2_5_supply_taps.txt w]
puts $tap_table [format "%-4s %-6s %-9s %9s %9s %9s %9s" net edge fraction x1_um y1_um x2_um y2_um]
foreach {net_name taps} [list VDD $vdd_taps VSS $vss_taps] {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    set wire [odb::dbSWire_create $net ROUTED]

    foreach {edge fractions} $taps {
        foreach fraction $fractions {
            lassign [split $fraction /] numerator denominator
            set centre [expr {round($vertical_pairs * double($numerator) / $denominator) * $vertical_pitch}]
            if {$net_name eq "VDD"} {
                set lx [expr {$centre - $vertical_spacing / 2 - $vertical_width}]
            } else {
                set lx [expr {$centre + $vertical_spacing / 2}]
            }
            set ux [expr {$lx + $vertical_width}]
            if {$edge eq "north"} {
                set ly [expr {$die_height - $tap_height}]
            } else {
                set ly 0.0
            }
            set uy [expr {$ly + $tap_height}]

            odb::dbSBox_create $wire $tap_layer_object [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy] STRIPE
            for {set vx [expr {$lx + $via_margin}]} {$vx <= $ux - $via_margin + 1e-6} {set vx [expr {$vx + $via_pitch}]} {
                for {set vy [expr {$ly + $via_margin}]} {$vy <= $uy - $via_margin + 1e-6} {set vy [expr {$vy + $via_pitch}]} {
                    odb::dbSBox_create $wire $via [to_dbu $vx] [to_dbu $vy] STRIPE
                }
            }
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tap_layer_object [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
            $pin setPlacementStatus FIRM
            puts $tap_table [format "%-4s %-6s %-9s %9.2f %9.2f %9.2f %9.2f" $net_name $edge $fraction $lx $ly $ux $uy]
        }
    }
}
close $tap_table

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
