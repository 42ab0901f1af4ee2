# ----------------------------------------------------------------------------
# eco16_2_route.tcl  Scratch route of the changed nets alone
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/5_1_patch.def
set_thread_count $thread_count
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- held nets
# The router moves the wires of any regular net near a change, FIXED or
# not.  Every other net is made special, with its wires copied shape by
# shape, so that both routers see it only as an obstacle.  The session
# starts from the DEF because this edit crashes on a database read from
# the .odb.
set block [ord::get_db_block]
set changed {}
foreach line [split [read [open $build_dir/eco16_nets.txt]] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        dict set changed $line 1
    }
}

set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
puts "held nets: $held"

# ---------------------------------------------------------------- route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_2_route_drc.rpt
set antennas [check_antennas -report_file $build_dir/eco16_antennas.txt]

# ---------------------------------------------------------------- scratch DEF
# The held nets are written unrouted, since patch shapes of odd size cannot
# be written as special wiring and only the changed nets are spliced back.
foreach net [$block getNets] {
    if {[$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
        $net clearSpecial
    }
}
write_def $build_dir/5_2_scratch.def
