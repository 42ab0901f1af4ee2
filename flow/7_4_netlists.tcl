# ----------------------------------------------------------------------------
# 7_4_netlists.tcl  Final netlists with and without physical cells
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db $build_dir/6_final.odb

set handoff_dir $::env(FPF_HANDOFF)

# ---------------------------------------------------------------- physical cells
# Fill, decap, tap and end cap cells carry no function, and are found by
# their LEF class.  Antenna diodes stay in both netlists, because the
# parasitics name them as loads of their nets.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_masters {}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
        dict incr counts [$master getName]
    }
}
set physical_masters [dict keys $counts]

# ---------------------------------------------------------------- netlists
# The logical netlist serves simulation and timing.  The physical one holds
# every instance with its supply pins, for LVS against the GDS.
write_verilog -remove_cells $physical_masters $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd $handoff_dir/${design_top}_physical.v

dict for {master count} $counts {
    puts [format "  %-20s %8d  only in ${design_top}_physical.v" $master $count]
}
