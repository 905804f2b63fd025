# Bank ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank.tcl]

bank_load 9_route

# Time the routed wires as the route stage extracted them. Extracting here would drop the
# router's patches from the database.
bank_read_spef 9_route
bank_propagate
bank_read_spef 9_route
bank_report_timing 10_eco_before

# Note every cell and its master before the repair
set before [flow_masters]

# Repair slew, load, hold and setup on the extracted wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental

# Route the changes
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [flow_report_file 10_eco_drc.rpt] -verbose 1 {*}[bank_hook route_options]

# List what the repair changed
flow_report_changes $before [flow_report_file 10_eco_changes.rpt]

# Check the wires and antennas
bank_check_route [flow_report_file 10_eco_check.rpt]
check_antennas -report_file [flow_report_file 10_eco_antenna.rpt]
flow_check_supplies
flow_save 10_eco
bank_extract 10_eco
bank_propagate
bank_read_spef 10_eco
bank_report_timing 10_eco
