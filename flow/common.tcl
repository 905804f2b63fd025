# Layout stage procedures

proc flow_read_libraries {} {
    foreach lef $::lef_files {
        read_lef $lef
    }
    foreach lib $::lib_files {
        read_liberty $lib
    }
}

# Read constraints, failing on any object that they name and the design lacks
proc flow_read_constraints {{mode ""}} {
    if {$mode eq ""} {
        set mode $::sdc_mode
    }
    set ::env(SDC_MODE) $mode
    tee -variable sdc_log [list read_sdc -mode $mode $::sdc_file]
    set misses [regexp -all -line -inline {^.*not found.*$} $sdc_log]
    if {[llength $misses]} {
        error "constraints name [llength $misses] missing objects:\n[join $misses \n]"
    }
    source $::rc_file
}

proc flow_load {stage} {
    set_thread_count $::thread_count
    flow_read_libraries
    read_db $::build_dir/$stage.odb
    flow_read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc flow_save {stage} {
    file mkdir $::build_dir
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
    puts "flow: wrote $::build_dir/$stage.odb, .def and .v"
}

proc flow_report_file {name} {
    file mkdir $::build_dir/reports
    return $::build_dir/reports/$name
}

proc flow_microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc flow_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc flow_snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc flow_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $pattern [$master getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Sum the area of the standard cells, leaving out fillers
proc flow_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Sum the area of the placement blockages, clipped to the core; they must not overlap
proc flow_blocked_area {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + [flow_microns $width] * [flow_microns $height]}]
        }
    }
    return $area
}

proc flow_placeable_area {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[flow_microns [$core dx]] * [flow_microns [$core dy]]}]
    expr {$core_area - [flow_blocked_area]}
}

# Make a hard placement blockage over a box in microns, clipped to the core
proc flow_keep_out {x1 y1 x2 y2} {
    set core [[ord::get_db_block] getCoreArea]
    set x1 [expr {max([flow_dbu $x1], [$core xMin])}]
    set y1 [expr {max([flow_dbu $y1], [$core yMin])}]
    set x2 [expr {min([flow_dbu $x2], [$core xMax])}]
    set y2 [expr {min([flow_dbu $y2], [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
    }
}

proc flow_make_tracks {} {
    foreach {layer x_offset x_pitch y_offset y_pitch} $::track_plan {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}

# Check every macro: fixed, inside the core, on the manufacturing grid, clear of the others
proc flow_check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [flow_dbu $::manufacturing_grid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[dict exists $orientations $name] && [dict get $orientations $name] ne [$inst getOrient]} {
            lappend faults "$name is [$inst getOrient], not [dict get $orientations $name]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    puts "flow: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Check that every supply pin of every instance is on a supply net
proc flow_check_supplies {} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating]} {
        error "[llength $floating] supply pins on no supply net, such as [lrange $floating 0 9]"
    }
    puts "flow: every supply pin is connected"
}

proc flow_check_grid {} {
    foreach net $::supply_nets {
        check_power_grid -net $net -error_file [flow_report_file grid_$net.rpt]
    }
    puts "flow: grid of $::supply_nets is connected"
}

# Fail on untimed endpoints, unclocked registers and loops in any mode, but for the pins
# that the level's settings leave to another mode or level.
# Run it last in a stage: it leaves the last mode's constraints loaded.
proc flow_check_timed {stage} {
    set gaps {}
    foreach mode $::sdc_modes {
        if {$mode ni [get_modes]} {
            flow_read_constraints $mode
        }
        set_mode $mode
        set report [flow_report_file ${stage}_${mode}_check_setup.rpt]
        check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
        set channel [open $report]
        set kind ""
        foreach line [split [read $channel] \n] {
            if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} {
                continue
            }
            if {$kind eq "" || ![regexp {^\s+(\S.*)$} $line -> item]} continue
            if {![dict exists $::check_exempt $mode] || ![regexp [dict get $::check_exempt $mode] $item]} {
                lappend gaps "$mode, $kind: $item"
            }
        }
        close $channel
    }
    if {[llength $gaps]} {
        error "[llength $gaps] gaps in the constraints, such as\n[join [lrange $gaps 0 19] \n]"
    }
    puts "flow: every endpoint is timed in $::sdc_modes"
}

# Repair hold to a margin beyond the constraints. The margin is held as session hold
# uncertainty on every clock, and on top of their own at the macro clock pins in
# ::hold_pin_margins, and the repair itself runs at a margin just below zero. At a margin of
# zero or more the router also pads every end that meets hold narrowly, for coupling and
# variation that the sign-off's hold check does not add (tools/README.rst). The nets in
# ::hold_repair_kept_nets take no hold buffer.
proc flow_repair_hold {margin} {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [all_clocks]
    dict for {pins extra} $::hold_pin_margins {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra + $margin}] [get_pins $pins]
    }
    if {[llength $::hold_repair_kept_nets]} {
        set_dont_touch [get_nets $::hold_repair_kept_nets]
    }
    repair_timing -hold -hold_margin $::hold_repair_floor
    if {[llength $::hold_repair_kept_nets]} {
        unset_dont_touch [get_nets $::hold_repair_kept_nets]
    }
    set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
    dict for {pins extra} $::hold_pin_margins {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] [get_pins $pins]
    }
}

proc flow_report_timing {stage} {
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 \
        > [flow_report_file ${stage}_setup.rpt]
    report_checks -path_delay min -group_path_count 5 -digits 3 > [flow_report_file ${stage}_hold.rpt]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set summary [flow_report_file ${stage}_summary.rpt]
    set channel [open $summary w]
    puts $channel "design $::design"
    puts $channel "stage $stage"
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    puts $channel "cell_area_um2 [format %.1f [flow_cell_area]]"
    puts $channel "placeable_area_um2 [format %.1f [flow_placeable_area]]"
    puts $channel "utilization_pct [format %.2f [expr {100.0 * [flow_cell_area] / [flow_placeable_area]}]]"
    puts $channel "wns_ns [format %.3f $wns]"
    puts $channel "tns_ns [format %.3f $tns]"
    close $channel
    report_worst_slack -max -digits 3
    report_tns -digits 3
    puts "flow: timing of $stage in [file dirname $summary]"
}

# Masters of every cell but fill, by instance name
proc flow_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_fill_* $master]} {
            dict set masters [$inst getName] $master
        }
    }
    return $masters
}

# Write and print the cells that an ECO added, resized and removed
proc flow_report_changes {before report} {
    set after [flow_masters]
    set added [dict create]
    set resized [dict create]
    set removed 0
    set kept 0
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            dict incr added $master
        } elseif {[dict get $before $name] ne $master} {
            dict incr resized "[dict get $before $name] -> $master"
        } else {
            incr kept
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    set channel [open $report w]
    foreach {label counts} [list added $added resized $resized] {
        set total [tcl::mathop::+ 0 {*}[dict values $counts]]
        puts "eco: $total cells $label"
        puts $channel "$label $total"
        dict for {master count} $counts {
            puts "eco:   $count $master"
            puts $channel "  $count $master"
        }
    }
    puts "eco: $removed cells removed, $kept cells unchanged"
    puts $channel "removed $removed"
    puts $channel "unchanged $kept"
    close $channel
}
