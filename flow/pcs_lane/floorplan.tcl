# Lane partition floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the netlist
flow_read_libraries
read_verilog $netlist
link_design $design
flow_read_constraints

# Find the buffer SRAMs
set buffers [flow_macros $buffer_macro]
if {[llength $buffers] != 4} {
    error "expected 4 $buffer_macro, found [llength $buffers]"
}
set macro_master [[lindex $buffers 0] getMaster]
set macro_width [flow_microns [$macro_master getWidth]]
set macro_height [flow_microns [$macro_master getHeight]]

# Size the core from the cell area after scan and repair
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
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $growth_allowance)}]
set pair_width [expr {2 * $macro_width + $macro_gap + 2 * $halo_side}]
set pair_height [expr {$macro_height + $halo_band}]
set blocked_area [expr {2 * $pair_width * $pair_height}]
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {$planned_area / $target_utilization + $blocked_area}]
    set core_height [flow_snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
    set core_width [flow_snap [expr {max($aspect_ratio * $core_height, $pair_width + 2 * $side_room)}] $site_width]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
flow_make_tracks

# Place the SRAMs in two pairs on the north and south edges, pins toward the band
set core_top [expr {$core_margin_y + $core_height}]
set pair_x [expr {$core_margin_x + [flow_snap [expr {($core_width - 2 * $macro_width - $macro_gap) / 2}] $site_width]}]
set macro_step [flow_snap [expr {$macro_width + $macro_gap}] $site_width]
set north_y [expr {floor(($core_top - $macro_height) / $manufacturing_grid) * $manufacturing_grid}]
set orientations {}
foreach inst $buffers slot {0 1 0 1} edge {north north south south} {
    set x [expr {$pair_x + $slot * $macro_step}]
    if {$edge eq "north"} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
        flow_keep_out [expr {$x - $halo_side}] [expr {$north_y - $halo_band}] \
            [expr {$x + $macro_width + $halo_side}] $core_top
        dict set orientations [$inst getName] R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_margin_y] -orientation MX -exact
        flow_keep_out [expr {$x - $halo_side}] $core_margin_y \
            [expr {$x + $macro_width + $halo_side}] [expr {$core_margin_y + $macro_height + $halo_band}]
        dict set orientations [$inst getName] MX
    }
    $inst setPlacementStatus FIRM
}
cut_rows
flow_check_macros $orientations

# Place the pins: SerDes on the west, the rest on the east
set west_ports [lmap port [get_ports $west_pins] { get_full_name $port }]
set east_ports {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $west_ports} {
        lappend east_ports [get_full_name $port]
    }
}
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
if {$pin_table eq ""} {
    place_pins -hor_layers $pin_layers -ver_layers $pin_layers_vertical \
        -min_distance $pin_spacing -corner_avoidance $pin_corner_keepout
} else {
    # Put every signal pin where the released partition had it, so that its LEF and the
    # bank's floorplan stay
    set placed 0
    foreach line [split [read [open $pin_table]] \n] {
        if {![regexp {^PIN (\S+) (INPUT|OUTPUT) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name direction layer x1 y1 x2 y2]} {
            continue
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
puts $report "planned_area_um2 [format %.1f $planned_area]"
puts $report "blocked_area_um2 [format %.1f [flow_blocked_area]]"
puts $report "core_um [format %.2f $core_width] [format %.2f $core_height]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "placeable_area_um2 [format %.1f [flow_placeable_area]]"
puts $report "planned_utilization_pct [format %.1f [expr {100.0 * $planned_area / [flow_placeable_area]}]]"
puts $report "macro_pair_x_um [format %.2f $pair_x]"
close $report
puts "flow: core [format %.2f $core_width] x [format %.2f $core_height] um"
puts "flow: die [format %.2f $die_width] x [format %.2f $die_height] um"

flow_save 1_floorplan

# Check the constraints in every mode
flow_check_timed floorplan
