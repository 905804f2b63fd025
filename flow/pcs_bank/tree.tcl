# Bank clock trees

source [file join [file dirname [info script]] settings.tcl]

# Read the partitions' tree views, which carry the scan arcs beside the functional ones.
# The tree builder counts a partition pin's insertion only where that pin clocks a check,
# and the functional views give scan_clk's insertion alone.
set corner_lib_files [dict map {corner libs} $corner_lib_files {
    string map [list /${partition}_$corner.lib /${partition}_tree_$corner.lib] $libs
}]
set lib_files [dict get $corner_lib_files slow]
source [file join [file dirname [info script]] bank.tcl]

bank_load 6_detail_place 0

# Build the trees of core_clk, reg_clk and scan_clk. The core tree reaches the bank's
# registers, both counter banks and every partition's core_clk pin, and the scan tree every
# partition's scan_clk pin. Each is balanced against the insertion that the partition views
# give at those pins, so that the partitions' registers shift with the bank's. The tree is
# balanced at the slow corner, on estimates that carry the routed wires' corner spread.
bank_corner_estimates
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[bank_hook cts_options]
report_cts > [flow_report_file 7_tree.rpt]

# Put every spare flop on a leaf of the design
spare_join_leaves

# Legalize the tree buffers
detailed_placement
check_placement -verbose
flow_save 7_tree
