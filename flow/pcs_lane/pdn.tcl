# Lane partition power grid

source [file join [file dirname [info script]] settings.tcl]

flow_load 2_swap

# Connect the cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails under TopMetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name buffer_sram -macro -cells $buffer_macro -grid_over_boundary
add_pdn_stripe -grid buffer_sram -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid buffer_sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid buffer_sram -layers [list $macro_strap_layer $strap_layer]

pdngen

# Check the supplies
flow_check_supplies
flow_check_grid

flow_save 3_pdn
