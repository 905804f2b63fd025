# Bank scan stitch

source [file join [file dirname [info script]] settings.tcl]

flow_load 4_place

scan_stitch

flow_save 5_stitch

# Check the constraints in every mode
flow_check_timed stitch
