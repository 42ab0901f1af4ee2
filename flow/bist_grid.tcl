# ----------------------------------------------------------------------------
# bist_grid.tcl  Static drop with one line slot under BIST
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def
set block [ord::get_db_block]

set out_dir     $::env(FPF_BIST_OUT)
set slot        $::env(FPF_BIST_SLOT)
set sram_watts  $::env(FPF_BIST_SRAM_W)
set scale       $::env(FPF_BIST_SCALE)
set limit_pct   $::env(FPF_IR_LIMIT_PCT)
set supply      1.20
file mkdir $out_dir

# ---------------------------------------------------------------- logic power
# Every instance keeps its power from the stress run, which is more than the
# logic draws while the BIST holds the pixel stream.
set watts [dict create]
set table [open $::env(FPF_BIST_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    dict set watts $name $total
}
close $table

# ---------------------------------------------------------------- BIST power
# The four macros of the slot run one access per cycle, in place of their
# share of the stress run.
set active {}
set instances 0
set matched 0
set total_watts 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master && [string match "*g_slot\\\[$slot\\\]*" $name]} {
        lappend active $name
        set power $sram_watts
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
if {[llength $active] != 4} {
    puts "FAIL: slot $slot has [llength $active] SRAMs, not 4"
    exit 1
}
# A table from another layout leaves many instances without power.
set missing [expr {$instances - $matched - [llength $active]}]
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
# at the supply pins of the slot's SRAMs.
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

set limit_volts [expr {$supply * $limit_pct / 100}]
set failed 0
set report [open $out_dir/grid.txt w]
puts $report [format "slot %s under BIST, 4 SRAMs at %.3f mW each, block %.2f mW (scale %g), limit %.2f%% (%.1f mV)" \
                  $slot [expr {$sram_watts * 1e3}] [expr {$total_watts * 1e3}] $scale $limit_pct [expr {$limit_volts * 1e3}]]
puts $report [format "  %-4s %8s %7s  %-6s %-56s %8s" net drop_mV drop_% result "worst at" SRAMs_mV]
foreach net {VDD VSS} reference [list $supply 0.0] {
    lassign [worst_drops $out_dir/$net.voltage.csv $reference $active] drop where sram_drop sram_where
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
