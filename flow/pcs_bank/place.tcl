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

# Move the cells that global placement left west of the strip, over a partition or in the
# west margin, to the strip's west edge level with where they stood. Legalizing took those
# over a partition's west half into the west margin, up to 1.6 mm from their loads and out
# of reach of every spare. The port buffers stay by their pins.
set block [ord::get_db_block]
set strip_x 0
foreach inst [flow_macros $partition] {
    set strip_x [expr {max($strip_x, [[$inst getBBox] xMax] + [flow_dbu $partition_halo_east])}]
}
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst isFixed]} continue
    set port_buffer 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
            set port_buffer 1
        }
    }
    lassign [$inst getLocation] x y
    if {!$port_buffer && $x < $strip_x} {
        $inst setLocation $strip_x $y
        incr moved
    }
}
puts "flow: $moved cells moved from west of the strip to its west edge"

# Check the result
flow_check_macros {}
flow_check_supplies
flow_report_timing 4_place

flow_save 4_place

# Check the constraints in every mode
flow_check_timed place
