# ----------------------------------------------------------------------------
# eco16_picture.tcl  Cells and rerouted nets of a change
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FPF_DEF)

# ---------------------------------------------------------------- highlight
# The change's cells in the first highlight colour, new and reconnected nets
# in the third, and nets that the router alone moved in the fifth.
foreach line [split [read [open $::env(FPF_SPARES)]] \n] {
    if {[regexp {^([^#\s]\S*)} $line -> spare]} {
        select -type Inst -name $spare -highlight 0
    }
}
foreach line [split [read [open $::env(FPF_NETS)]] \n] {
    if {[regexp {^([^#\s]\S*)\s+(\S+)} $line -> net cause]} {
        select -type Net -name $net -highlight [expr {$cause eq "moved" ? 4 : 2}]
    }
}

# ---------------------------------------------------------------- image
# Only the highlighted wires are drawn, over the placed cells.
set hidden {}
foreach group {Signal Clock Power Ground} {
    lappend hidden -display_option [list Nets/$group false]
}
foreach option {{Instances/Physical/Fill cell} {Misc/Instances/Pins} {Shape Types/Pins}} {
    lappend hidden -display_option [list $option false]
}
lassign $::env(FPF_AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 1600.0}] {*}$hidden $::env(FPF_PNG)
