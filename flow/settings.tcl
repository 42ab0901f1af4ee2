# ----------------------------------------------------------------------------
# settings.tcl  Layout and synthesis settings by stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- design
set design_top          fpf
set build_dir           [expr {[info exists ::env(FPF_BUILD)] ? $::env(FPF_BUILD) : "build/fpf"}]
set thread_count        [expr {[info exists ::env(FPF_THREADS)] ? $::env(FPF_THREADS) : 4}]
array set mode_sdc      {func constraints/fpf_func.sdc shift constraints/fpf_shift.sdc bist constraints/fpf_bist.sdc}

# ---------------------------------------------------------------- technology
# Cells come from the flow platform's views, which sign-off reads too, and
# the SRAM from the kit, since the platform lacks this size.
set platform_dir        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef            $platform_dir/lef/sg13g2_tech.lef
set cell_lef            $platform_dir/lef/sg13g2_stdcell.lef
set sram_master         RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_lef            $sram_dir/lef/$sram_master.lef
set slow_libs           [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
# The SRAM has no -40 C view; its fast corner is characterized at -55 C.
set fast_libs           [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set layer_rc_script     $platform_dir/setRC.tcl
set site_name           CoreSite
set site_width          0.48
set row_height          3.78
# Metal1 to Metal5 tracks on the cells' grid: one a site across, nine a row.
set track_x             {0.24 0.48}
set track_y             {0.21 0.42}

# ---------------------------------------------------------------- synthesis
# Scan flip-flops are swapped in after the floorplan, and the clock gates
# that the RTL instantiates are the only ones wanted.
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set clock_gate_cell     sg13g2_slgcp_1
set tie_high            {sg13g2_tiehi L_HI}
set tie_low             {sg13g2_tielo L_LO}

# ---------------------------------------------------------------- floorplan
# The core is fixed from RTL freeze on (specification, section 12), and the
# floorplan stage stops when the synthesized cells and macros fill less or
# more of it than the bounds.
set core_width          2434.56
set core_height         1220.94
set core_margin_x       4.80
set core_margin_y       3.78
set utilization_target  0.52
set utilization_bounds  {0.50 0.54}

# ---------------------------------------------------------------- macros
# Each strip holds four slots of two banks, west to east by slot and bank
# ({slot bank}).  Neighbours stand macro_spacing apart, and the gap for the
# register port takes the place of one spacing in the middle.
set macro_spacing       4.80
set north_gap           163.20
set macro_order         {{0 0} {0 1} {1 0} {1 1} gap {2 0} {2 1} {3 0} {3 1}}
set north_orientation   R0
set south_orientation   MX
# Keep-out on the pin edge and on both sides of every macro.
set halo_pin_edge       7.56
set halo_side           2.40
# Rows along the pin edges that global placement leaves free for the
# capture registers' neighbours and the hold delay cells added later.
set capture_band        15.12

# ---------------------------------------------------------------- pins
set pin_layer_west_east Metal3
set pin_layer_north     Metal2
set pin_pitch_west_east 5.04
set pin_pitch_north     2.88
set pin_width           0.20
set pin_depth           0.80

# ---------------------------------------------------------------- power grid
set rail_width          0.44
set macro_strap_layer   Metal5
set macro_strap_width   2.00
set macro_strap_pitch   10.00
set vertical_layer      TopMetal1
set vertical_width      5.00
set vertical_spacing    5.00
set vertical_pairs      24
set horizontal_layer    TopMetal2
set horizontal_width    5.00
set horizontal_spacing  5.00
set horizontal_pitch    60.00
set tap_layer           TopMetal2
set tap_height          10.00
# Tap positions as fractions of the block width.
set vdd_taps            {north {1/6 1/2 5/6} south {1/3 2/3}}
set vss_taps            {north {1/3 2/3} south {1/6 1/2 5/6}}

# ---------------------------------------------------------------- scan
set scan_swap           {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                         sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
# The unchained access path: port interface, synchronizers, test controller,
# reset synchronizers and the clk side of the handshake in the register file.
set scan_exclude        {u_regport.* u_test.* *u_reset_sync* *_sync.* u_regs.core_ready_q*
                         u_regs.req_seen_q* u_regs.write_strobe_q* u_regs.rdata_hold_q*}
# Chains are stitched in bands of this many rows.
set scan_chains         16
set scan_band_rows      2

# ---------------------------------------------------------------- placement
set signal_layers       Metal1-Metal5
set place_density       0.62
# Constraints of the repair before legalization: the release's functional
# mode, or the repair mode of the later stages.
set place_repair_mode   func
set timing_driven       1
set routability_driven  1
# Regions that hold a unit's registers: name, pattern and box in um from
# the core's lower left corner.  The release needs none.
set unit_regions        {}

# ---------------------------------------------------------------- clock tree
# The IHP cells allow a fanout of 8, on clock nets too.
set cts_cluster_size    8
set cts_max_skew        0.15
# The SRAM clock pins get a tree of their own, built after the register
# tree and padded with delay cells until they run this far ahead of the
# registers' mean arrival at the slow corner.  Its root stands this far
# inside the clock port, and each leaf buffer drives this many SRAMs.
set sram_clock_lead     0.50
set sram_root_offset    10.0
set sram_clock_buffer   sg13g2_buf_16
set sram_leaf_srams     4
set sram_clock_delay    sg13g2_buf_2
set sram_delay_limit    12

# ---------------------------------------------------------------- timing repair
# The repairs from the clock tree on read the bist mode's constraints,
# which leave scan enable and BIST enable free, and free scan mode too.
# Shift paths, the reset synchronizer's bypass and the BIST paths are then
# repaired with the functional ones, at the functional period.
set repair_mode         bist
set repair_free_pins    {u_test.scan_mode_q$_DFF_PP0_/Q}
set hold_margin         0.10
# Wire capacitance by corner in the repairs, as a factor on the kit's
# values.  Empty keeps the kit's values at every corner.
set corner_cap_scale    {}
set sram_hold_delay     sg13g2_dlygate4sd1_1

# ---------------------------------------------------------------- routing
# Share of each layer's tracks held back from global routing, which
# leaves the crowded lower layers room for the detailed router.
set layer_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell        sg13g2_antennanp
set antenna_round_limit 3
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------- spare cells
# The release has none.  A level with spares places clusters of them after
# global placement, in a stage of its own, and counts their area in the
# utilization of the outline.
set spare_share         0.0

# ---------------------------------------------------------------- level
# A speed grade sets what differs from the release in a file of its own.
set level               [expr {[info exists ::env(FPF_LEVEL)] ? $::env(FPF_LEVEL) : "fpf"}]
if {$level ne "fpf"} {
    source flow/settings_$level.tcl
}

# ---------------------------------------------------------------- tool hooks
# Options that only the installed layout tool takes come from a hook file
# that the make include names; without it the commands run plain.
proc tool_options {command} {
    return {}
}
if {[info exists ::env(FPF_LAYOUT_HOOKS)]} {
    source $::env(FPF_LAYOUT_HOOKS)
}
