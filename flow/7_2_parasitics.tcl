# ----------------------------------------------------------------------------
# 7_2_parasitics.tcl  Extracted parasitics of one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set handoff_dir $::env(FPF_HANDOFF)
set corner      $::env(FPF_CORNER)

# The Liberty sets the units that the layer RC script needs.
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def

# ---------------------------------------------------------------- extraction
# This step runs in OpenROAD on the DEF, because the layout tool cannot
# scale extracted parasitics and its own extraction reads about 7% more
# wire capacitance than OpenROAD's, which sign-off uses.  The kit's rules
# hold the nominal model only.  The slow and fast corners scale it by the
# spread of the kit's maximum and minimum extraction decks against their
# nominal one, rounded: 10% on resistance, 12% on capacitance.
set rc_factors {slow_1p08V_125C {1.10 1.12} typ_1p20V_25C {1.00 1.00} fast_1p32V_m40C {0.90 0.88}}
lassign [dict get $rc_factors $corner] res_factor cap_factor

source $layer_rc_script
set_thread_count $thread_count
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$res_factor != 1.0 || $cap_factor != 1.0} {
    adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
}
set spef_file $handoff_dir/${design_top}_$corner.spef
write_spef $spef_file.raw

# ---------------------------------------------------------------- header
# The note goes after the first line, which readers expect to be *SPEF.
if {$res_factor != 1.0 || $cap_factor != 1.0} {
    set note [list "$design_top parasitics at $corner, not extracted at this corner." \
                   "Scaled from the nominal extraction of the routed block (OpenROAD, the kit's" \
                   "nominal rules): every resistance x $res_factor, every ground and coupling" \
                   "capacitance x $cap_factor, the spread of the kit's corner extraction decks against" \
                   "the nominal one, rounded."]
} else {
    set note [list "$design_top parasitics at $corner, extracted from the routed block by" \
                   "OpenROAD with the kit's nominal rules, unscaled."]
}
set raw  [open $spef_file.raw]
set spef [open $spef_file w]
puts $spef [gets $raw]
foreach line $note {
    puts $spef "// $line"
}
fcopy $raw $spef
close $raw
close $spef
file delete $spef_file.raw
puts [format "%-16s parasitics: nominal extraction, resistance x %.2f, capacitance x %.2f" $corner $res_factor $cap_factor]
