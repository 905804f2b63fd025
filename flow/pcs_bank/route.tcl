# Bank detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank.tcl]

bank_load 8_grt

# Fill the rows before routing. Decap cells are left out because they break the kit's
# Metal1 spacing rule beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
detailed_route -output_drc [flow_report_file 9_route_drc.rpt] -verbose 1 {*}[bank_hook route_options]

# Check the wires and antennas
bank_check_route [flow_report_file 9_route_check.rpt]
check_antennas -report_file [flow_report_file 9_route_antenna.rpt]

flow_check_supplies
flow_save 9_route
bank_extract 9_route
bank_propagate
bank_read_spef 9_route
bank_report_timing 9_route
