# ----------------------------------------------------------------------------
# 7_8_check_views.tcl  Abstract and Liberty views read back by OpenROAD
# ----------------------------------------------------------------------------

source flow/settings.tcl

set handoff_dir $::env(FPF_HANDOFF)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# ---------------------------------------------------------------- netlist ports
# Every bit of every port of the logical netlist, with its direction.
set ports [dict create]
set netlist [open $::env(FPF_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $netlist
if {![dict size $ports]} {
    fail "$::env(FPF_NETLIST) declares no port"
}
puts [format "  %-28s %6d" "netlist ports (bits)" [dict size $ports]]

# ---------------------------------------------------------------- abstract
# OpenROAD must read every port of the netlist from the abstract, the ten
# taps and an obstruction on every layer that the block uses.
read_lef $tech_lef
read_lef $handoff_dir/$design_top.lef
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    fail "the abstract holds no macro $design_top"
} else {
    set pins [dict create]
    foreach mterm [$master getMTerms] {
        dict set pins [$mterm getName] $mterm
    }
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "OpenROAD reads no pin $name in the abstract"
        } elseif {[string tolower [[dict get $pins $name] getIoType]] ne $direction} {
            fail "pin $name of the abstract is [[dict get $pins $name] getIoType], not $direction"
        }
    }
    foreach {net use} {VDD POWER VSS GROUND} {
        set taps 0
        if {[dict exists $pins $net]} {
            foreach mpin [[dict get $pins $net] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq $tap_layer} {
                        incr taps
                    }
                }
            }
            if {[[dict get $pins $net] getSigType] ne $use} {
                fail "pin $net of the abstract is not $use"
            }
        }
        if {$taps != 5} {
            fail "$net has $taps $tap_layer taps in the abstract, not 5"
        }
        puts [format "  %-28s %6d" "$net taps on $tap_layer" $taps]
    }
    set layers {}
    foreach box [$master getObstructions] {
        dict incr layers [[$box getTechLayer] getName]
    }
    foreach layer [concat Metal1 Metal2 Metal3 Metal4 Metal5 $vertical_layer $horizontal_layer] {
        if {![dict exists $layers $layer]} {
            fail "the abstract has no obstruction on $layer"
        }
    }
    puts [format "  %-28s %6d  (%.2f x %.2f um)" "abstract pins" [dict size $pins] \
              [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
    puts [format "  %-28s %6d  on %s" "obstruction rectangles" [tcl::mathop::+ {*}[dict values $layers]] \
              [join [dict keys $layers] {, }]]
}

# ---------------------------------------------------------------- Liberty views
foreach lib_file $::env(FPF_LIBS) {
    if {[catch {read_liberty $lib_file} message]} {
        fail "$lib_file does not parse: $message"
        continue
    }
    set library [file rootname [file tail $lib_file]]
    set cell [get_lib_cells -quiet $library/$design_top]
    if {$cell eq ""} {
        fail "$library has no cell $design_top"
        continue
    }
    set count 0
    dict for {name direction} $ports {
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL"} {
            fail "$library has no port $name"
        } elseif {[sta::liberty_port_direction $port] ne $direction} {
            fail "port $name of $library is [sta::liberty_port_direction $port], not $direction"
        } else {
            incr count
        }
    }
    set names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[sta::liberty_port_direction $port] in {power ground}} {
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $iterator finish
    set extra [lmap name $names { expr {[dict exists $ports $name] ? [continue] : $name} }]
    if {[llength $extra]} {
        fail "$library has ports that the netlist lacks: [join $extra { }]"
    }
    puts [format "  %-28s %6d of %d ports" $library $count [dict size $ports]]
}

if {$failures} {
    puts "FAIL: faults in the hand-off views: $failures"
    exit 1
}
puts "PASS: OpenROAD reads the abstract and [llength $::env(FPF_LIBS)] Liberty views, each with every port of $design_top"
