# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of fpf at the slow corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

# A speed grade names its own top.
if {[info exists ::env(FPF_TOP)]} {
    set design_top $::env(FPF_TOP)
}

# Arguments: output folder, SDC file, RTL files.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# ---------------------------------------------------------------- libraries
# The first Liberty file sets the units, so the macro comes last.
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
read_lef -library $sram_lef
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low
set_thread_count $thread_count

# ---------------------------------------------------------------- registers
# Registers keep their RTL names and polarity, so that the sign-off RTL
# comparison and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
read_rtl -top $design_top {*}$rtl_files
link_design $design_top
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates and scan links of the RTL stay as written.  Some gates are
# held open in functional mode, and the scan enable link drives nothing
# until the chains are stitched, so synthesis would fold them away.
set kept_cells [concat [get_cells -quiet -hierarchical -filter "ref_name == $clock_gate_cell"] \
                       [get_cells -quiet -hierarchical *link.u_cell]]
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
}

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/1_stages
report_results
report_cell_usage > $out_dir/1_synth_cells.txt
report_checks -path_count 20 > $out_dir/1_synth_paths.txt

write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth_registers.tsv
