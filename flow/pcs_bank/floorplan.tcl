# Bank floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the netlist
flow_read_libraries
read_verilog $netlist
link_design $design
flow_read_constraints

# Find the partitions and the counter banks
set lanes [flow_macros $partition]
if {[llength $lanes] != 4} {
    error "expected 4 $partition, found [llength $lanes]"
}
set counters [flow_macros $counter_macro]
if {[llength $counters] != 2} {
    error "expected 2 $counter_macro, found [llength $counters]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [flow_microns [$lane_master getWidth]]
set lane_height [flow_microns [$lane_master getHeight]]
set counter_master [[lindex $counters 0] getMaster]
set counter_width [flow_microns [$counter_master getHeight]]
set counter_height [flow_microns [$counter_master getWidth]]

# Size the strip from the cell area after scan and repair
set cell_area [flow_cell_area]
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $name]} {
        set twin [[ord::get_db] findMaster [lindex [dict get $scan_twins $name] 0]]
        set scan_area [expr {$scan_area
            + ([flow_microns [$twin getWidth]] - [flow_microns [[$inst getMaster] getWidth]]) * $row_height}]
    }
}
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $growth_allowance) + [spare_planned_area]}]
set die_height [flow_snap [expr {2 * $edge_margin + 4 * $lane_height + 3 * $channel}] $row_height]
set lane_blocked [expr {4 * ($lane_width + $partition_halo_east) * $lane_height + 3 * $lane_width * $channel}]
set structure_width [expr {$edge_margin + $lane_width + $partition_halo_east + $accumulator_width
    + $halo_pin_side + $counter_width + $halo_counter + $east_port_margin}]

# The counter banks stand on a global routing cell boundary and their keep-outs reach the
# east edge, so the blocked area steps with the die's width
proc counter_x {die_width} {
    expr {floor(($die_width - $::east_port_margin - $::halo_counter - $::counter_width) / $::route_gcell) * $::route_gcell}
}
proc planned_placeable {die_width} {
    set core_height [expr {$::die_height - 2 * $::core_margin_y}]
    set counter_blocked [expr {2 * ($die_width - $::core_margin_x - [counter_x $die_width] + $::halo_pin_side)
        * ($::counter_height + 2 * $::halo_counter)}]
    expr {($die_width - 2 * $::core_margin_x) * $core_height - $counter_blocked - $::lane_blocked}
}

# Widen the die a site at a time until the planned cells fall below the target
# utilization, and take the width that comes nearest the target within the die area goal
set width [flow_snap $structure_width $site_width]
set area_width $width
set nearest inf
while {$width * $die_height <= $die_area_goal} {
    set share [expr {$planned_area / [planned_placeable $width]}]
    if {abs($share - $target_utilization) < $nearest} {
        set nearest [expr {abs($share - $target_utilization)}]
        set area_width $width
    }
    if {$share <= $target_utilization} {
        break
    }
    set width [expr {$width + $site_width}]
}
if {[llength $core_size]} {
    lassign $core_size die_width die_height
} else {
    set die_width $area_width
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
flow_make_tracks

# Stack the partitions from north (lane 0) to south (lane 3), channels between them
set lane_x [flow_snap $edge_margin $site_width]
set orientations {}
set index 0
foreach inst $lanes {
    set top [expr {$die_height - $edge_margin - $index * ($lane_height + $channel)}]
    set y [expr {round(($top - $lane_height) / $manufacturing_grid) * $manufacturing_grid}]
    place_macro -macro_name [$inst getName] -location [list $lane_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set orientations [$inst getName] R0
    flow_keep_out $lane_x $y [expr {$lane_x + $lane_width + $partition_halo_east}] [expr {$y + $lane_height}]
    if {$index < 3} {
        flow_keep_out $lane_x [expr {$y - $channel}] [expr {$lane_x + $lane_width + $partition_halo_east}] $y
    }
    set lane_bottom($index) $y
    incr index
}

# Turn the counter banks, pins west toward the accumulators, one beside lanes 0 and 1, one beside 2 and 3.
# Their keep-out reaches the east edge: logic in the gap east of a bank could reach the
# accumulators only around the bank's corners, which global routing could not fit. The
# GMII ports beside a bank cross it on Metal5 to their buffers west of it. The pin edge
# lies on a global routing cell boundary, because a cell that a bank cuts short at its corner
# overflowed.
set counter_x [counter_x $die_width]
foreach inst $counters pair {0 2} {
    set middle [expr {$lane_bottom($pair) - $channel / 2}]
    set y [expr {round(($middle - $counter_height / 2) / $manufacturing_grid) * $manufacturing_grid}]
    place_macro -macro_name [$inst getName] -location [list $counter_x $y] -orientation $counter_orientation -exact
    $inst setPlacementStatus FIRM
    dict set orientations [$inst getName] $counter_orientation
    flow_keep_out [expr {$counter_x - $halo_pin_side}] [expr {$y - $halo_counter}] \
        $die_width [expr {$y + $counter_height + $halo_counter}]
}
cut_rows

# Keep the north and south margins over the partitions free of cells. Logic there has to
# reach the strip along a 30 um band, which global routing could not fit.
set strip_x [expr {$lane_x + $lane_width + $partition_halo_east}]
set lane0_top [expr {$lane_bottom(0) + $lane_height}]
flow_keep_out 0 $lane0_top $strip_x $die_height
flow_keep_out 0 0 $strip_x $lane_bottom(3)

# Remove the rows in the channels, which hold no cells
set channel_boxes {}
for {set index 0} {$index < 3} {incr index} {
    lappend channel_boxes [list $lane_x [expr {$lane_bottom($index) - $channel}] [expr {$lane_x + $lane_width + $partition_halo_east}] $lane_bottom($index)]
}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach channel_box $channel_boxes {
        lassign $channel_box x1 y1 x2 y2
        if {[$box yMin] >= [flow_dbu $y1] && [$box yMax] <= [flow_dbu $y2] && [$box xMin] < [flow_dbu $x2]} {
            odb::dbRow_destroy $row
            break
        }
    }
}
flow_check_macros $orientations

# Place the pins: SerDes west, GMII and core clock east, register port, time of day, lock and test north
set west_ports [lmap port [get_ports $west_pins] { get_full_name $port }]
set east_ports [lmap port [get_ports $east_pins] { get_full_name $port }]
set north_ports {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni [concat $west_ports $east_ports]} {
        lappend north_ports [get_full_name $port]
    }
}
if {$pin_table eq ""} {
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    set north_start [flow_snap [expr {$strip_x - $north_pin_overhang}] $site_width]
    set_io_pin_constraint -pin_names $north_ports -region top:$north_start-[expr {$die_width - $pin_corner_keepout}]
    place_pins -hor_layers $pin_layers -ver_layers $pin_layers_vertical \
        -min_distance $pin_spacing -corner_avoidance $pin_corner_keepout
} else {
    # Put every signal pin where the released bank had it, so that its ports keep their
    # edges and order. Pins on the east and north edges keep their distance from the
    # north-east corner when the die's width changes.
    set table [open $pin_table]
    set lines [split [read $table] \n]
    close $table
    set table_width ""
    set placed 0
    foreach line $lines {
        if {[regexp {^SIZE (\S+) (\S+)$} $line -> table_width table_height]} {
            if {abs($table_height - $die_height) > $manufacturing_grid} {
                error "the pin table $pin_table is for a die $table_height um high, not $die_height"
            }
            continue
        }
        if {![regexp {^PIN (\S+) (INPUT|OUTPUT) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name direction layer x1 y1 x2 y2]} {
            continue
        }
        if {$table_width eq ""} {
            error "the pin table $pin_table has no SIZE line ahead of its pins"
        }
        if {abs($x2 - $table_width) < $manufacturing_grid || abs($y2 - $table_height) < $manufacturing_grid} {
            set x1 [expr {$x1 + $die_width - $table_width}]
            set x2 [expr {$x2 + $die_width - $table_width}]
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    }
    set signal_ports [llength [get_ports -filter "direction != inout" *]]
    if {$placed != $signal_ports} {
        error "the pin table $pin_table places $placed pins of $signal_ports"
    }
    puts "flow: placed $placed pins from $pin_table"
}

# Record the derivation
set report [open [flow_report_file floorplan.rpt] w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "scan_area_um2 [format %.1f $scan_area]"
puts $report "spare_area_um2 [format %.1f [spare_planned_area]]"
puts $report "planned_area_um2 [format %.1f $planned_area]"
puts $report "partition_um [format %.2f $lane_width] [format %.2f $lane_height]"
puts $report "area_width_um [format %.2f $area_width]"
puts $report "structure_width_um [format %.2f $structure_width]"
puts $report "blocked_area_um2 [format %.1f [flow_blocked_area]]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "planned_placeable_um2 [format %.1f [planned_placeable $die_width]]"
puts $report "placeable_area_um2 [format %.1f [flow_placeable_area]]"
puts $report "planned_utilization_pct [format %.1f [expr {100.0 * $planned_area / [flow_placeable_area]}]]"
close $report
puts "flow: die [format %.2f $die_width] x [format %.2f $die_height] um"

flow_save 1_floorplan

# Check the constraints in every mode
flow_check_timed floorplan
