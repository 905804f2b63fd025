# Bank detailed placement

source [file join [file dirname [info script]] settings.tcl]

flow_load 5_spares

# Buffer the high fanout nets, scan_en among them, and repair slew and load
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the result
flow_check_macros {}
flow_check_supplies
flow_report_timing 6_detail_place
flow_save 6_detail_place

# Check the constraints in every mode
flow_check_timed detail_place
