# ----------------------------------------------------------------------------
# 7_3_timing_model.tcl  Liberty view of one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set handoff_dir $::env(FPF_HANDOFF)
set corner      $::env(FPF_CORNER)
set views_sdc   $::env(FPF_VIEWS_SDC)

# ---------------------------------------------------------------- corner
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.  The SRAM has no -40 C view, so its fast
# corner is the -55 C one.
set sram_corner [string map {m40C m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
read_db $build_dir/6_final.odb
read_spef $handoff_dir/${design_top}_$corner.spef

# ---------------------------------------------------------------- constraints
# The functional constraints without set_driving_cell, which would count the
# slow library's input buffer into every arc of the view.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- view
set lib_file $handoff_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $lib_file

# The header names the corner of the cells and of the SRAM, which differ
# at the fast corner.
proc conditions {name} {
    regexp {_(\d)p(\d+)V_(m?)(\d+)C$} $name -> volts decimals minus degrees
    return "$volts.$decimals V, [expr {$minus eq "m" ? "-" : ""}]$degrees C"
}
set header [list "$design_top timing view, corner $corner." \
                 "Parasitics: ${design_top}_$corner.spef, extracted from the routed block." \
                 "Cells: sg13g2_stdcell_$corner ([conditions $corner])." \
                 "SRAM: ${sram_master}_$sram_corner ([conditions $sram_corner])."]
set summary "Cells at [conditions $corner], SRAM at [conditions $sram_corner]"
if {$sram_corner ne $corner} {
    lappend header "The kit has no SRAM view at [conditions $corner], so the SRAM's fast view" \
                   "is characterized at [conditions $sram_corner]."
    append summary " (the kit has no SRAM view at [string trim [lindex [split [conditions $corner] ,] 1]])"
}

set stream [open $lib_file]
set text [read $stream]
close $stream
set text [string map [list "  comment : \"\";" "  comment : \"$summary.\";"] $text]
set stream [open $lib_file w]
puts $stream "/* [join $header "\n   "] */"
puts -nonewline $stream $text
close $stream

puts [format "%-16s setup worst slack %8.3f ns, hold worst slack %8.3f ns" $corner \
          [worst_slack -max] [worst_slack -min]]
