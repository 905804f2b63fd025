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

remove_fillers
global_route -start_incremental

# Trim each partition's scan_clk branch. The tree stage balances it on placement estimates,
# but routing adds more delay to the core tree, through which the bank's registers shift,
# than to the short scan branches, so the partitions would shift early. Delay a branch
# until its lag behind the partition's core_clk pin matches the bank's: the lag of
# scan_clk behind core_clk at the core mux output, less the partition's extra scan_clk
# insertion, at the slow corner.
set views_slow [lindex [dict get $corner_lib_files slow] end]
set insertion_gap [expr {[bank_view_insertion $views_slow scan_clk] - [bank_view_insertion $views_slow core_clk]}]
set mux_lag [expr {[bank_arrival $core_mux_output scan_clk slow] - [bank_arrival $core_mux_output core_clk slow]}]
set target [expr {$mux_lag - $insertion_gap}]
puts [format "eco: scan_clk arrives %.3f ns after core_clk at the core mux, partitions add %.3f ns of insertion" \
    $mux_lag $insertion_gap]
foreach lane [lsort [lmap inst [flow_macros $partition] {$inst getName}]] {
    set scan_pin $lane/scan_clk
    for {set step 0} {1} {incr step} {
        set lag [expr {[bank_arrival $scan_pin scan_clk slow] - [bank_arrival $lane/core_clk core_clk slow]}]
        set early [expr {$target - $lag}]
        puts [format "eco: %s scan_clk lag %.3f ns against a target of %.3f ns" $lane $lag $target]
        if {$early < $scan_trim_tolerance || $step >= $scan_trim_cells} {
            break
        }
        set net [get_nets -of_objects [get_pins $scan_pin]]
        insert_buffer -buffer_cell $scan_trim_cell -net [get_full_name $net] -load_pins [get_pins $scan_pin] \
            -buffer_name ${lane}_scan_trim_$step -net_name ${lane}_scan_trim_$step
    }
}

# Repair slew, load, hold and setup on the extracted wires
repair_design
flow_repair_hold $routed_hold_margin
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
