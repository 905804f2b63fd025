# Bank global placement

source [file join [file dirname [info script]] settings.tcl]

flow_load 3_pdn

# Buffer the ports, so that no port drives or is driven by a partition or a gate directly
buffer_ports -buffer_cell $port_buffer

# Place for timing and routes
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Check the result
flow_check_macros {}
flow_check_supplies
flow_report_timing 4_place

flow_save 4_place

# Check the constraints in every mode
flow_check_timed place
