# Lane partition routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lane.tcl]

lane_load 7_cts

# Put a diode beside the buffer of every input port. The partition's abstract carries no
# antenna figures, so the bank's wires into these pins are protected here.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach port [get_ports -filter "direction == input"] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "flow: $diodes port diodes"
global_connect
detailed_placement

# Route globally
global_route -verbose -congestion_report_file [flow_report_file 8_route_congestion.rpt]

# Repair timing on the global routes, with the port budgets counted from the mean clock
# arrival on the routed estimates
estimate_parasitics -global_routing
lane_propagate
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Give the slack that the repairs leave to area and power, between two hold repairs, since
# the recovery is taken back where it costs hold slack. The partition's outline is held at
# the die-area goal, and earlier stages buffer and size on placement estimates that the
# global routes no longer bear out.
flow_repair_hold $global_route_hold_margin
repair_timing -recover_power 100 -setup_margin $setup_margin
flow_repair_hold $global_route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lane_report_timing 8_global_route

# Repair antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file [flow_report_file 8_global_route_antennas.rpt]

# Fill the rows ahead of detailed routing
filler_placement $fill_cells
global_connect
check_placement -verbose
flow_check_supplies

# Route in detail, and stop on any marker left
detailed_route -output_drc [flow_report_file 8_route_drc.rpt]
set channel [open [flow_report_file 8_route_drc.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$markers} {
    error "$markers routing violations remain"
}
check_antennas -report_file [flow_report_file 8_route_antennas.rpt]
flow_save 8_route
