# Bank timing repair behind the clock trees

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank.tcl]

bank_load 7_tree
set block [ord::get_db_block]
estimate_parasitics -placement

# Count port budgets from the built trees
bank_propagate
estimate_parasitics -placement

# Trim each partition's core_clk branch. The tree builder places the bank's registers up to
# 0.07 ns later than the insertion that the tree view asks for, and hold repair then pads the
# paths out of the partitions. Delay a partition's pin, a cell at a time, until its port
# registers (the pin's arrival and their early insertion) lie within the tolerance of the
# mean arrival at the bank's own registers, at the fast corner.
set port_insertion [bank_port_insertion $port_insertion_file]
set bank_mean [bank_register_mean core_clk fast]
foreach lane [lsort [lmap inst [flow_macros $partition] {$inst getName}]] {
    set pin $lane/core_clk
    for {set step 0} {1} {incr step} {
        set lag [expr {$bank_mean - [bank_arrival $pin core_clk fast] - $port_insertion}]
        puts [format "cts: %s port registers %.3f ns before the bank's registers" $lane $lag]
        if {$lag < $core_trim_tolerance || $step >= $core_trim_cells} {
            break
        }
        set net [get_nets -of_objects [get_pins $pin]]
        insert_buffer -buffer_cell $core_trim_cell -net [get_full_name $net] -load_pins [get_pins $pin] \
            -buffer_name ${lane}_core_trim_$step -net_name ${lane}_core_trim_$step
        estimate_parasitics -placement
    }
}
detailed_placement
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
