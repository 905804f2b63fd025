# Lane partition finish

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lane.tcl]

lane_load 9_eco

# Check the routes
set antennas [check_antennas -report_file [flow_report_file final_antennas.rpt]]
if {$antennas} {
    error "$antennas antenna violations"
}
check_placement -verbose
flow_check_macros {}
flow_check_supplies

# Save before extraction, which drops the router's patches
flow_save final

# Extract once and scale the capacitance of each corner by the spread of the rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
set channel [open $build_dir/final.spef]
set nominal [read $channel]
close $channel
dict for {corner scale} $corner_capacitance_scale {
    set channel [open $build_dir/final_$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $channel
}
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# Count the port budgets from the mean clock arrival on the extracted wires, and read the
# wires again, which the port loads need
lane_propagate
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
lane_report_timing final
