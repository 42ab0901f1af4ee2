# ----------------------------------------------------------------------------
# grid_static.tcl  Static drop of the grid at a given power
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def
set block [ord::get_db_block]

set out_dir     $::env(FPF_GRID_OUT)
set scale       $::env(FPF_GRID_SCALE)
set limit_pct   $::env(FPF_IR_LIMIT_PCT)
set slot        [expr {[info exists ::env(FPF_GRID_SLOT)] ? $::env(FPF_GRID_SLOT) : ""}]
set supply      1.20
file mkdir $out_dir

# ---------------------------------------------------------------- logic power
# Cells take their power from the sign-off run's table of the stress run.
set watts [dict create]
set table [open $::env(FPF_GRID_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    dict set watts $name $total
}
close $table

# ---------------------------------------------------------------- SRAM power
# Each SRAM takes its stress-run power from the access counts and the
# Liberty's energy per access, because the table's figure is computed from
# each enable's probability alone and misses that they rise together.
set sram_watts [dict create]
set table [open $::env(FPF_GRID_SRAM_POWER)]
while {[gets $table line] >= 0} {
    if {[lindex $line 0] eq "macro_w"} {
        dict set sram_watts [lindex $line 1] [lindex $line 2]
    }
}
close $table
if {[dict size $sram_watts] != 16} {
    puts "FAIL: the SRAM power table holds [dict size $sram_watts] macros, not 16"
    exit 1
}

# Under BIST the four macros of one line slot run an access every cycle, and
# every other instance keeps its stress-run power, which is more than the
# logic draws while the BIST holds the pixel stream.
set bist_watts 0.0
if {$slot ne ""} {
    set bist_watts $::env(FPF_GRID_BIST_W)
}

set active {}
set instances 0
set matched 0
set total_watts 0.0
set sram_total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        if {$slot ne "" && [string match "*g_slot\\\[$slot\\\]*" $name]} {
            lappend active $name
            set power $bist_watts
        } elseif {[dict exists $sram_watts $name]} {
            set power [dict get $sram_watts $name]
        } else {
            puts "FAIL: no power for SRAM $name"
            exit 1
        }
        set sram_total [expr {$sram_total + $power * $scale}]
    } elseif {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        incr matched
    } elseif {$master in $fill_cells} {
        continue
    } else {
        set power 0.0
    }
    incr instances
    set power [expr {$power * $scale}]
    set total_watts [expr {$total_watts + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {$slot ne "" && [llength $active] != 4} {
    puts "FAIL: slot $slot has [llength $active] SRAMs, not 4"
    exit 1
}
# A table from another layout leaves many instances without power.
set missing [expr {$instances - $matched - 16}]
puts "$matched of $instances instances take their power from the stress run, $missing have none"
if {$missing > 0.01 * $instances} {
    puts "FAIL: the power table does not belong to this layout"
    exit 1
}

# ---------------------------------------------------------------- analysis
# The ten TopMetal2 taps are the nets' only block pins, and the solver
# feeds each net over its pins.
set_thread_count $thread_count
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv \
        -enable_em -em_outfile $out_dir/$net.current.csv
}

# ---------------------------------------------------------------- worst drop
# The drop is read at every supply pin in the voltage files, and separately
# at the supply pins of the SRAMs (of the slot under BIST, if any).
proc worst_drops {file reference srams} {
    set worst {0.0 "" 0.0 ""}
    set stream [open $file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {abs($volts - $reference)}]
        set inst [string map {\\ {}} $inst]
        if {$drop > [lindex $worst 0]} {
            lset worst 0 $drop
            lset worst 1 "$inst/$terminal ($x, $y)"
        }
        if {$inst in $srams && $drop > [lindex $worst 2]} {
            lset worst 2 $drop
            lset worst 3 "$inst/$terminal"
        }
    }
    close $stream
    return $worst
}

if {$slot eq ""} {
    set title "stress run"
    set watched [dict keys $sram_watts]
} else {
    set title [format "slot %s under BIST at %.3f mW a macro" $slot [expr {$bist_watts * 1e3}]]
    set watched $active
}
set limit_volts [expr {$supply * $limit_pct / 100}]
set failed 0
set report [open $out_dir/grid.txt w]
puts $report [format "%s, block %.2f mW of which SRAMs %.3f mW (scale %g), limit %.2f%% (%.1f mV)" \
                  $title [expr {$total_watts * 1e3}] [expr {$sram_total * 1e3}] $scale $limit_pct \
                  [expr {$limit_volts * 1e3}]]
puts $report [format "  %-4s %8s %7s  %-6s %-56s %8s" net drop_mV drop_% result "worst at" SRAMs_mV]
foreach net {VDD VSS} reference [list $supply 0.0] {
    lassign [worst_drops $out_dir/$net.voltage.csv $reference $watched] drop where sram_drop sram_where
    set result pass
    if {$drop > $limit_volts} {
        set result FAIL
        set failed 1
    }
    puts $report [format "  %-4s %8.2f %7.3f  %-6s %-56s %8.2f" $net [expr {$drop * 1e3}] \
                      [expr {100 * $drop / $supply}] $result $where [expr {$sram_drop * 1e3}]]
}
close $report
puts [read [open $out_dir/grid.txt]]
exit $failed
