# ----------------------------------------------------------------------------
# 2_3_scan_swap.tcl  Plain flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan_rules.tcl
read_db $build_dir/2_2_macro_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- swap
# The scan masters have two more pins, so each flop is rebuilt under its
# own name.  Until the chains are stitched, SCD takes the D net and SCE the
# flop's own Q: the flop then loads D whatever SCE holds, and no scan pin
# is left open or needs a tie cell.
set swapped {}
set kept {}
set by_clock_only {}
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} {
        continue
    }
    set scan_name [scan_master_for $inst]
    if {$scan_name eq ""} {
        dict incr kept $plain
        if {![in_access_path $inst]} {
            lappend by_clock_only [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCD] connect [[$scan_inst findITerm D] getNet]
    [$scan_inst findITerm SCE] connect [[$scan_inst findITerm Q] getNet]
    dict incr swapped $scan_name
}

set report [open $build_dir/2_3_scan_swap.txt w]
dict for {master count} $swapped {
    puts $report [format "swapped  %-18s %6d" $master $count]
}
dict for {master count} $kept {
    puts $report [format "plain    %-18s %6d" $master $count]
}
# Flops left plain by their clock alone, outside the named access units.
foreach name $by_clock_only {
    puts $report "plain by clock: $name"
}
close $report
puts [read [open $build_dir/2_3_scan_swap.txt]]

write_db $build_dir/2_3_scan_swap.odb
