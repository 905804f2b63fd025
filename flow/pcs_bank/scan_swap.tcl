# Bank scan flop swap

source [file join [file dirname [info script]] settings.tcl]

flow_load 1_floorplan

# Swap before the grid is built
scan_swap

flow_save 2_swap

# Check the constraints in every mode
flow_check_timed swap
