# ----------------------------------------------------------------------------
# supply.tcl  Supply pins of cells and SRAMs to VDD and VSS
# ----------------------------------------------------------------------------

# The SRAM's array supply VDDARRAY! joins VDD, since the block has one rail.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
