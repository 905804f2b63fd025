# Bank clock trees and timing repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank.tcl]

bank_load 6_detail_place 0
set block [ord::get_db_block]

# Take the partitions' scan_clk pins off the scan tree while it is built. The views hold no
# scan_clk insertion, so the tree would delay these pins as far as the bank's registers
# behind the core mux, and each partition's own tree would come on top in shift.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_pins {}
foreach iterm [$scan_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend scan_pins $iterm
    }
}
foreach iterm $scan_pins {
    $iterm disconnect
}

# Build the trees of core_clk, reg_clk and scan_clk. The core tree reaches the bank's
# registers, both counter banks and every partition's core_clk pin, and is balanced against
# the insertion that the partition views give at those pins.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[bank_hook cts_options]
report_cts > [flow_report_file 7_cts_tree.rpt]
detailed_placement

# Give the partitions' scan_clk pins a tree of their own from the port
foreach iterm $scan_pins {
    $iterm connect $scan_net
}
set scan_loads [lmap iterm $scan_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set scan_buffer [insert_buffer -buffer_cell $scan_root_buffer -net [$scan_net getName] -load_pins $scan_loads \
    -buffer_name partition_scan_root -net_name partition_scan_clk]
set partition_scan_net [[[$block findInst [get_full_name $scan_buffer]] findITerm X] getNet]
clock_tree_synthesis -clk_nets [list [$partition_scan_net getName]] -sink_clustering_size $cts_cluster_size \
    {*}[bank_hook cts_options]
report_cts >> [flow_report_file 7_cts_tree.rpt]

# Legalize the tree buffers
detailed_placement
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check the result
flow_check_macros {}
flow_check_supplies
estimate_parasitics -placement
bank_report_timing 7_cts
flow_save 7_cts
