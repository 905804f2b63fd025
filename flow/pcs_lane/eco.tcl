# Lane partition ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lane.tcl]

lane_load 8_route

# Extract the routed wires and time each corner with its capacitance scaled by the spread
# of the rules. The detailed route below restores the router's patches that this drops.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/9_eco_before.spef
set channel [open $build_dir/9_eco_before.spef]
set nominal [read $channel]
close $channel
foreach corner $repair_corners {
    set spef $build_dir/9_eco_before_$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $corner_capacitance_scale $corner] PF"]
    close $channel
    read_spef -corner $corner $spef
}
lane_propagate
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/9_eco_before_$corner.spef
}
lane_report_timing 9_eco_before

# Note every cell and its master before the repair
set before [flow_masters]

# Repair slew, load, hold and setup on the extracted wires
remove_fillers
global_route -start_incremental

# Take out the hold buffers of the earlier stages, which were placed on estimated wires,
# and repair hold again on the extracted ones. The tree stage's repair padded ends that meet
# hold once routed, and the partition's outline leaves no area for them.
set hold_buffers [lmap inst [get_cells hold*] {get_full_name $inst}]
puts "flow: removing [llength $hold_buffers] hold buffers"
if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
}
repair_design
flow_repair_hold $routed_hold_margin
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental

# Route the changes, and stop on any marker left
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [flow_report_file 9_eco_drc.rpt]
set channel [open [flow_report_file 9_eco_drc.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$markers} {
    error "$markers routing violations remain"
}

# List what the repair changed
flow_report_changes $before [flow_report_file 9_eco_changes.rpt]

# Check the antennas and supplies
check_antennas -report_file [flow_report_file 9_eco_antennas.rpt]
flow_check_supplies
flow_save 9_eco
