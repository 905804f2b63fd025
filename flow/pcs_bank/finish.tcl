# Bank finish

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank.tcl]

bank_load 10_eco

# Check the placement, wires, antennas and grid
check_placement -verbose
set violations [bank_check_route [flow_report_file final_drc.rpt]]
set antennas [check_antennas -report_file [flow_report_file final_antenna.rpt]]
flow_check_macros {}
flow_check_supplies
flow_check_grid
if {$violations || $antennas} {
    error "routed bank has $violations rule violations and $antennas antenna violations"
}

# Write the final database, DEF and netlist before extraction
flow_save final

# Time both corners on extracted wires
bank_extract final

# Count the port budgets from the mean clock arrival on the extracted wires, and read the
# wires again, which the port loads need
bank_propagate
bank_read_spef final
bank_report_timing final
report_check_types -recovery -removal -violators > [flow_report_file final_reset.rpt]

# Check the constraints in every mode, each timed at the slow corner. A mode read after
# the corners are defined has no scene of its own.
foreach mode $sdc_modes {
    flow_read_constraints $mode
    define_scene ${mode}_slow -mode $mode -liberty [dict get $corner_lib_files slow]
}
flow_check_timed finish
