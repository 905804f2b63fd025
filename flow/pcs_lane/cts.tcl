# Lane partition clock trees and timing repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lane.tcl]

lane_load 6_detail_place 0

# Build the lane tree behind the stop gate and the core tree behind its root mux. The
# fanout limit of the library binds the leaves too. The tree takes the kit's buffers and
# inverters alike: left to choose, the tree builder can keep to buffers alone, which made
# the tree 17% longer and cost 2 mW more at the leaves.
set tree_cells [lsort -unique [lmap cell [get_lib_cells {sg13g2_buf_* sg13g2_inv_*}] {get_name $cell}]]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $tree_cells {*}$cts_options
report_cts -out_file [flow_report_file 7_cts_tree.rpt]
spare_join_leaves
detailed_placement

# Count port budgets from the built trees
lane_propagate
estimate_parasitics -placement

# Repair slew and load, then setup and the recovery of the reset trees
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
lane_report_timing 7_cts
flow_save 7_cts
