# Lane partition spare cells

source [file join [file dirname [info script]] settings.tcl]

flow_load 5_stitch

# Find the core, the buffer SRAMs with their halos, and the middle band between them
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [flow_microns [$core xMin]] [flow_microns [$core yMin]] \
    [flow_microns [$core xMax]] [flow_microns [$core yMax]]]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set band_y1 $core_y1
set band_y2 $core_y2
set macro_x1 $core_x2
set macro_x2 $core_x1
foreach inst [flow_macros $buffer_macro] {
    set box [$inst getBBox]
    set x1 [flow_microns [$box xMin]]
    set x2 [flow_microns [$box xMax]]
    set y1 [flow_microns [$box yMin]]
    set y2 [flow_microns [$box yMax]]
    set macro_x1 [expr {min($macro_x1, $x1)}]
    set macro_x2 [expr {max($macro_x2, $x2)}]
    if {($y1 + $y2) / 2 > ($core_y1 + $core_y2) / 2} {
        set band_y2 [expr {min($band_y2, $y1 - $halo_band)}]
    } else {
        set band_y1 [expr {max($band_y1, $y2 + $halo_band)}]
    }
}
puts "spares: middle band y [format %.2f $band_y1] to [format %.2f $band_y2] um"

# Set the dense box over the lane logic: the west of the band, up to the SRAMs' centre line,
# which divides the write side from the read side
set middle_x [expr {($macro_x1 + $macro_x2) / 2}]
set dense_box [list $core_x1 $band_y1 $middle_x $band_y2]
puts "spares: dense box x [format %.2f $core_x1] to [format %.2f $middle_x] um"

# Keep the port buffers' bands along the west and east edges free
set keep_outs [list \
    [list $core_x1 $core_y1 [expr {$core_x1 + $spare_pin_keepout}] $core_y2] \
    [list [expr {$core_x2 - $spare_pin_keepout}] $core_y1 $core_x2 $core_y2]]

spare_insert [list core $core_box] [list lane $dense_box] $keep_outs

# Check the result. The other cells stand where global placement left them, unlegalized.
flow_check_macros {}
flow_check_supplies
flow_save 5_spares

# Check the constraints in every mode
flow_check_timed spares
