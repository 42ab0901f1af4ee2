# ----------------------------------------------------------------------------
# 2_2_macro_place.tcl  SRAM strips along the north and south edges
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------- find the SRAMs
# Depth line buffers go north and threshold line buffers south.  Slot and
# bank come from the instance path (g_slot[2].g_bank[1] or u_depth_2_1);
# a single index is taken as the SRAM number 8 * kind + 2 * slot + bank.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[string match *u_depth* $name]} {
        set kind depth
    } elseif {[string match *u_threshold* $name]} {
        set kind threshold
    } else {
        error "macro placement: $name is neither under u_depth nor under u_threshold"
    }
    set has_slot [regexp -nocase {slot\D*(\d+)} $name -> slot]
    set has_bank [regexp -nocase {bank\D*(\d+)} $name -> bank]
    if {!($has_slot && $has_bank)} {
        set numbers [regexp -all -inline {\d+} $name]
        if {[llength $numbers] == 2} {
            lassign $numbers slot bank
        } elseif {[llength $numbers] == 1} {
            set slot [expr {([lindex $numbers 0] % 8) / 2}]
            set bank [expr {[lindex $numbers 0] % 2}]
        } else {
            error "macro placement: no slot and bank in $name"
        }
    }
    set key [list $kind $slot $bank]
    if {[dict exists $placed $key]} {
        error "macro placement: $name and [[dict get $placed $key] getName] are both $key"
    }
    dict set placed $key $inst
}
if {[dict size $placed] != 16} {
    error "macro placement: found [dict size $placed] SRAMs, expected 16"
}

# ---------------------------------------------------------------- strip geometry
# The strips are centred east-west, slot pairs side by side, and each slot
# sits above itself so that both kinds of a slot share the same columns.
set sram        [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set strip_width [expr {8 * $sram_width + 6 * $macro_spacing + $north_gap}]
set x [expr {$core_lx + floor(($core_ux - $core_lx - $strip_width) / 2 / $site_width) * $site_width}]
set column {}
set previous ""
foreach entry $macro_order {
    if {$entry eq "gap"} {
        set x [expr {$x + $north_gap - $macro_spacing}]
        continue
    }
    if {$previous ne ""} {
        set x [expr {$x + $sram_width + $macro_spacing}]
    }
    dict set column $entry $x
    set previous $entry
}

set north_y [expr {$core_uy - $sram_height}]
set south_y $core_ly

# ---------------------------------------------------------------- place
set report [open $build_dir/2_2_macro_place.txt w]
dict for {key inst} $placed {
    lassign $key kind slot bank
    set x [dict get $column [list $slot $bank]]
    if {$kind eq "depth"} {
        set y $north_y
        set orientation $north_orientation
    } else {
        set y $south_y
        set orientation $south_orientation
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts $report [format "%-10s slot %d bank %d  %8.2f %8.2f  %s  %s" $kind $slot $bank $x $y $orientation [$inst getName]]
}
close $report

# ---------------------------------------------------------------- keep-outs
# No rows beside a macro within its halo.  The halo's depth on the pin edge
# also holds on the far edge, which lies on the core boundary.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

# Global placement still spreads cells over areas without rows, so each
# halo is also a hard blockage.  A soft band beyond the pin-edge halo is
# left free by global placement for the hold delay cells added after clock
# tree synthesis, and the capture registers end up at its edge.
dict for {key inst} $placed {
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu - $halo_side}]
    set ux [expr {double([$box xMax]) / $dbu + $halo_side}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {[lindex $key 0] eq "depth"} {
        create_blockage -region [list $lx [expr {$ly - $halo_pin_edge}] $ux $uy]
        create_blockage -region [list $lx [expr {$ly - $halo_pin_edge - $capture_band}] $ux [expr {$ly - $halo_pin_edge}]] -soft
    } else {
        create_blockage -region [list $lx $ly $ux [expr {$uy + $halo_pin_edge}]]
        create_blockage -region [list $lx [expr {$uy + $halo_pin_edge}] $ux [expr {$uy + $halo_pin_edge + $capture_band}]] -soft
    }
}

write_db $build_dir/2_2_macro_place.odb
