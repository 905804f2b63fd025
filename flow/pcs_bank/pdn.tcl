# Bank power grid

source [file join [file dirname [info script]] settings.tcl]

flow_load 2_swap

# Connect the cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, TopMetal1 straps, TopMetal2 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

# Join each partition's TopMetal1 supply pins to the TopMetal2 straps that cross it
define_pdn_grid -name partition -macro -cells $partition
add_pdn_connect -grid partition -layers [list $strap_layer $top_strap_layer]

# Cross the turned counter banks' Metal4 supply pins, which run east to west, with TopMetal1 straps
define_pdn_grid -name counter_sram -macro -cells $counter_macro -grid_over_boundary
add_pdn_stripe -grid counter_sram -layer $strap_layer -width $counter_strap_width \
    -pitch $counter_strap_pitch -offset $counter_strap_offset
add_pdn_connect -grid counter_sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid counter_sram -layers [list $strap_layer $top_strap_layer]

pdngen

# Check the supplies
flow_check_supplies
flow_check_grid

flow_save 3_pdn
