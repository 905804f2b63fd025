# Bank global route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank.tcl]

bank_load 7_cts
set block [ord::get_db_block]

# Buffer the ports that lost their buffers, and keep all of them through repair
bank_buffer_ports
detailed_placement

# Put a diode beside each partition input and beside each gate that a partition drives.
# The bank's antenna check knows only what the partition abstract states of the gates and
# metal behind its pins, which can leave a net across the edge unprotected in the GDS.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach lane [flow_macros $partition] {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set places {}
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend places [list [$box xMin] [$box yMin]]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend places [[$load getInst] getLocation]
                }
            }
        }
        foreach place $places {
            set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
            [$diode findITerm A] connect $net
            $diode setLocation {*}$place
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "flow: $diodes diodes at the partition edges"

# Route
global_route -congestion_iterations 100 -congestion_report_file [flow_report_file 8_grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
bank_propagate
estimate_parasitics -global_routing
bank_report_timing 8_grt_before_repair

# Repair on routed estimates, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
flow_repair_hold $global_route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report_file 8_grt_congestion_incremental.rpt]

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file [flow_report_file 8_grt_antenna.rpt]
check_placement -verbose

# Check the result
flow_check_macros {}
flow_check_supplies
estimate_parasitics -global_routing
bank_report_timing 8_grt
flow_save 8_grt
