# Bank spare cells

source [file join [file dirname [info script]] settings.tcl]

flow_load 5_stitch

# Find the strip east of the partitions, and the north counter bank
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [list [flow_microns [$core xMin]] [flow_microns [$core yMin]] \
    [flow_microns [$core xMax]] [flow_microns [$core yMax]]] core_x1 core_y1 core_x2 core_y2
set strip_x1 $core_x1
foreach inst [flow_macros $partition] {
    set strip_x1 [expr {max($strip_x1, [flow_microns [[$inst getBBox] xMax]] + $partition_halo_east)}]
}
set counter_top $core_y1
foreach inst [flow_macros $counter_macro] {
    set counter_top [expr {max($counter_top, [flow_microns [[$inst getBBox] yMax]] + $halo_counter)}]
}
set strip_box [list $strip_x1 $core_y1 $core_x2 $core_y2]
puts "spares: strip x [format %.2f $strip_x1] to [format %.2f $core_x2] um"

# Set the dense box over the register port and the reset and lane control, north of the
# north counter bank
set dense_box [list $strip_x1 $counter_top $core_x2 $core_y2]
puts "spares: dense box y [format %.2f $counter_top] to [format %.2f $core_y2] um"

# Keep the port buffers' margins along the north, east and south edges free
set keep_outs [list \
    [list $core_x1 [expr {$core_y2 - $edge_margin}] $core_x2 $core_y2] \
    [list $core_x1 $core_y1 $core_x2 [expr {$core_y1 + $edge_margin}]] \
    [list [expr {$core_x2 - $east_port_margin}] $core_y1 $core_x2 $core_y2]]

spare_insert [list strip $strip_box] [list control $dense_box] $keep_outs

# Check the result. The other cells stand where global placement left them, unlegalized.
flow_check_macros {}
flow_check_supplies
flow_save 5_spares

# Check the constraints in every mode
flow_check_timed spares
