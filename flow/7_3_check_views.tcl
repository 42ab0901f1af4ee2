# ----------------------------------------------------------------------------
# 7_3_check_views.tcl  Abstract and Liberty views against the netlist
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
# Every bit of every port of the netlist, with its direction.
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
puts [format "  %-28s %6d" "netlist ports (bits)" [dict size $ports]]

# ---------------------------------------------------------------- abstract
read_lef $tech_lef
read_lef $handoff_dir/fpf.lef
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
            fail "the abstract has no pin $name"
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
    puts [format "  %-28s %6d  (%.2f x %.2f um)" "abstract pins" [dict size $pins] \
              [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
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
    puts [format "  %-28s %6d of %d ports" $library $count [dict size $ports]]
}

if {$failures} {
    puts "FAIL: faults in the hand-off views: $failures"
    exit 1
}
puts "PASS: the abstract and [llength $::env(FPF_LIBS)] Liberty views hold every port of $design_top"
