# ----------------------------------------------------------------------------
# settings_fpf16.tcl  Layout settings of the fpf16 speed grade
# ----------------------------------------------------------------------------

# Only what differs from the release is set here, by stage.

# ---------------------------------------------------------------- design
set design_top          fpf16
set build_dir           [expr {[info exists ::env(FPF_BUILD)] ? $::env(FPF_BUILD) : "build/fpf16"}]

# ---------------------------------------------------------------- floorplan
# The core is frozen from the speed grade's RTL freeze on.  52% of it holds
# the cells as synthesized, the spare cells and the SRAMs: 353 rows by 5,551
# sites (specification, section 14.5).
set core_width          2664.48
set core_height         1334.34

# ---------------------------------------------------------------- spare cells
# Clusters of spare gates, multiplexers and flip-flops for metal-only
# changes, about 2% of the synthesized cell area.
set spare_share         0.02
# One cluster: kind, master and count.  The flops stay plain and outside
# the chains.
set spare_cluster       {nand     sg13g2_nand2_2   2
                         nor      sg13g2_nor2_2    2
                         inverter sg13g2_inv_2     2
                         aoi      sg13g2_a21oi_1   1
                         oai      sg13g2_o21ai_1   1
                         mux      sg13g2_mux2_1    1
                         buffer   sg13g2_buf_8     1
                         flop     sg13g2_dfrbpq_1  2}
# Inputs tied high; every other input is tied low, the flops' CLK too.
# Each tie cell drives at most the library's fanout limit.
set spare_high_pins     {RESET_B}
set spare_tie_fanout    8
set spare_cluster_rows  2
# Units by their name in the spare cells and the prefix of their registers.
# The clusters are shared out by register count, with at least
# spare_unit_minimum for every unit that has registers.
set spare_units         {input    u_input
                         linebuf  u_linebuf
                         window   u_window
                         engine0  gen_engine[0].u_engine
                         engine1  gen_engine[1].u_engine
                         engine2  gen_engine[2].u_engine
                         solver   u_solver
                         output   u_output
                         regs     u_regs
                         bist     u_bist
                         test     u_test
                         regport  u_regport}
set spare_unit_minimum  1

# ---------------------------------------------------------------- placement
# In scan mode rst_n reaches every chained flop over the synchronizers'
# bypass, and across this width its repaired fan-out missed recovery by
# 1.4 ns at placement, so the first repair already frees scan mode.
set place_repair_mode   bist
# The band between the strips' capture rows runs from 214 to 1120 um above
# the core's south edge.  Units follow the data flow from west to east, and
# the three engines are stacked north to south between the window former
# and the solver, so that the window and moment buses run east to west.
set unit_regions {
    engine_0       {gen_engine?0?.u_engine.*}  { 700  818 1500 1120}
    engine_1       {gen_engine?1?.u_engine.*}  { 700  516 1500  818}
    engine_2       {gen_engine?2?.u_engine.*}  { 700  214 1500  516}
    solver         {u_solver.*}                {1520  214 2400 1120}
    output         {u_output.*}                {2420  450 2664  880}
}

# ---------------------------------------------------------------- clock tree
# The SRAM clock lead is built 0.15 ns longer than the release's, so that
# it covers the SRAM input hold at the fast corner also with the 5% derates
# on both insertion delays (specification, section 5.4).
set sram_clock_lead     0.65

# ---------------------------------------------------------------- timing repair
# Sign-off reads capacitance 1.12 times the extraction rules' at the slow
# corner and 0.88 times at the fast one.  On the kit's values the repairs
# stopped 0.14 ns short of sign-off's setup (specification, section 14.10).
set corner_cap_scale    {slow 1.12 fast 0.88}
