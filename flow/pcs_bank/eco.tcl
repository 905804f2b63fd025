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

# Trim each partition's scan_clk branch. The bank's timing takes a partition's shift paths
# through its core_clk pin, which the core mux puts on scan_clk, and its view's core_clk
# insertion. The partition's registers shift from its scan_clk pin through their own
# insertion, and routing adds more delay to the core tree than to the short scan branches.
# Delay a branch until the port registers, at the scan_clk pin's arrival plus their mean
# scan_clk insertion, shift where the bank's timing puts them, at the core_clk pin's scan_clk
# arrival plus their mean core_clk insertion. Judge it at the fast corner, where shift hold
# binds: a target at the slow corner left a partition 0.006 ns short at the fast one. A target
# from the views' latest insertions left them 0.17 to 0.26 ns early, and flat shift hold
# missed into the accumulators.
set core_insertion [dict get [bank_insertion_figures $partition_core_insertion] early_port_mean]
set shift_insertion [dict get [bank_insertion_figures $partition_shift_insertion] early_port_mean]
puts [format "eco: port registers %.3f ns behind a partition's core_clk pin, %.3f ns behind its scan_clk pin" \
    $core_insertion $shift_insertion]
proc eco_shift_offset {lane} {
    expr {[bank_arrival $lane/core_clk scan_clk $::scan_trim_corner] + $::core_insertion
        - [bank_arrival $lane/scan_clk scan_clk $::scan_trim_corner] - $::shift_insertion}
}
foreach lane [lsort [lmap inst [flow_macros $partition] {$inst getName}]] {
    set offset [eco_shift_offset $lane]
    puts [format "eco: %s port registers shift %.3f ns before the bank's timing of them" $lane $offset]

    # Add cells until the branch is late, and note for each count the master of the last
    # cell that lands nearest. A whole buffer steps about 0.09 ns at the slow corner and
    # less at the fast one, about as much as flat shift hold leaves there.
    set best [list [expr {abs($offset - $scan_trim_target)}] 0 $scan_trim_cell]
    set trims {}
    while {[llength $trims] < $scan_trim_cells && $offset > $scan_trim_target} {
        set step [llength $trims]
        lappend trims [get_full_name [insert_buffer -buffer_cell $scan_trim_cell -load_pins [get_pins $lane/scan_clk] \
            -buffer_name ${lane}_scan_trim_$step -net_name ${lane}_scan_trim_$step]]
        foreach master $scan_trim_sizes {
            replace_cell [lindex $trims end] $master
            set miss [expr {abs([eco_shift_offset $lane] - $scan_trim_target)}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss [llength $trims] $master]
            }
        }
        replace_cell [lindex $trims end] $scan_trim_cell
        set offset [eco_shift_offset $lane]
    }

    # Keep the nearest count and master
    lassign $best miss count master
    foreach trim [lrange $trims $count end] {
        remove_buffers $trim
    }
    set trims [lrange $trims 0 [expr {$count - 1}]]
    if {$count} {
        replace_cell [lindex $trims end] $master
    }
    foreach trim $trims {
        set_dont_touch [get_cells $trim]
    }
    puts [format "eco: %s trimmed by %d cells, the last %s, %.3f ns early" $lane $count $master [eco_shift_offset $lane]]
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
