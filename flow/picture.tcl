# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# The layout and the picture's path come from the environment.
read_def $::env(FPF_DEF)

# The grid's straps and rails would hide the cells.
set hidden {}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}

# About 800 pixels across the die.
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / 800}]
save_image -resolution $microns_per_pixel {*}$hidden $::env(FPF_PNG)
