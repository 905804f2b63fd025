# Bank timing repair behind the clock trees

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank.tcl]

# Time the east inputs in shift without their margin here. Placement estimates read these
# feedthroughs 0.05 to 0.12 ns worse than the routed wires, and with the margin this stage
# padded about 80 of them. Global route and the ECO repair them to the margin.
set shift_partition_hold_margin 0.0

bank_load 7_tree
set block [ord::get_db_block]
estimate_parasitics -placement

# Count port budgets from the built trees
bank_propagate
estimate_parasitics -placement

# Repair slew and load, then setup, recovery of the reset trees included
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Repair hold and removal at both corners
estimate_parasitics -placement
flow_repair_hold $tree_hold_margin
detailed_placement
check_placement -verbose

# Check the result
flow_check_macros {}
flow_check_supplies
estimate_parasitics -placement
bank_report_timing 7_cts
flow_save 7_cts
