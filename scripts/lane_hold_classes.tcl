# Hold buffers of the lane partition by the path they repair

source [file join [file dirname [info script]] .. flow pcs_lane settings.tcl]
source [file join [file dirname [info script]] .. flow pcs_lane lane.tcl]

if {[info exists ::env(PNR_THREADS)]} {
    set thread_count $::env(PNR_THREADS)
}
set output $build_dir/reports/lane_hold_classes.tsv
if {[info exists ::env(HOLD_OUTPUT)]} {
    set output $::env(HOLD_OUTPUT)
}
set stages {7_cts 8_route 9_eco final}
set timed_stage final
if {[info exists ::env(HOLD_STAGE)]} {
    set timed_stage $::env(HOLD_STAGE)
}
if {$timed_stage ni $stages} {
    puts "lane_hold_classes: FAIL HOLD_STAGE must be one of $stages"
    exit 1
}

# Note the stage that added each hold buffer, and its first master, from the stage DEFs
set added [dict create]
foreach stage $stages {
    set def $build_dir/$stage.def
    if {![file exists $def]} {
        puts "lane_hold_classes: FAIL no $def"
        exit 1
    }
    set channel [open $def]
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*- (hold\S*) (\S+)} $line -> name master]} {
            incr found
            if {![dict exists $added $name]} {
                dict set added $name [list $stage $master]
            }
        }
    }
    close $channel
    puts "lane_hold_classes: $found hold buffers in $stage.def"
}

# Load the routed partition with the parasitics of both corners, as the finish stage does,
# or an earlier stage on placement estimates, as the tree stage's repair saw it
lane_load $timed_stage
if {$timed_stage eq "final"} {
    foreach spef_corner $repair_corners {
        set spef $build_dir/final_$spef_corner.spef
        if {![file exists $spef]} {
            puts "lane_hold_classes: FAIL no $spef"
            exit 1
        }
        read_spef -corner $spef_corner $spef
    }
    lane_propagate
    foreach spef_corner $repair_corners {
        read_spef -corner $spef_corner $build_dir/final_$spef_corner.spef
    }
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    lane_propagate
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "lane_hold_classes: $timed_stage read on $parasitics with the session's hold margins, $thread_count threads"

set block [ord::get_db_block]
set die [$block getDieArea]

# Name the side of a port from its pin shape
proc port_side {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [$bterm getBBox]
    set distances [dict create \
        west [expr {[$box xMin] - [$::die xMin]}] \
        east [expr {[$::die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::die yMin]}] \
        north [expr {[$::die yMax] - [$box yMax]}]]
    set side west
    dict for {name distance} $distances {
        if {$distance < [dict get $distances $side]} {
            set side $name
        }
    }
    return $side
}

# Name a port's group, its bus and index stripped
proc port_group {name} {
    regsub {\[[0-9]+\]$} $name {} base
    regsub {^(gmii|csr)_.*$} $base {\1} base
    return $base
}

# Name the functional domain of a register from the clocks at its clock pin
proc register_domain {cell} {
    set clocks {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            foreach clock [get_property $pin clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    foreach {clock domain} {lane_rx_clk lane core_clk core scan_clk scan} {
        if {$clock in $clocks} {
            return $domain
        }
    }
    return unclocked
}

# Name the kind of object at one end of a path
proc end_kind {object} {
    if {[get_property $object is_port]} {
        set name [get_full_name $object]
        return "[port_side $name] [port_group $name]"
    }
    set cell [get_cells -of_objects $object]
    set pin_name [get_property $object lib_pin_name]
    if {[get_property $cell ref_name] eq $::buffer_macro} {
        regsub {\[[0-9]+\]$} $pin_name {} pin_name
        return "buffer SRAM $pin_name"
    }
    set domain [register_domain $cell]
    if {[get_property $object direction] eq "output"} {
        return "$domain register"
    }
    return "$domain register $pin_name"
}

# Rising arrival of one clock at a clock pin, early at a corner. The root muxes bring
# scan_clk to every functional clock pin as well.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
        return ""
    }
    return $early
}

# Find the clock pin of the register or SRAM that launches from a pin
proc launch_clock_pin {pin clock} {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate direction] ne "input"} continue
        if {$clock in [lmap pin_clock [get_property $candidate clocks] {get_name $pin_clock}]} {
            return $candidate
        }
    }
    error "no clock pin of $clock on the cell of [get_full_name $pin]"
}

# Take the worst hold path through a buffer, with the delay of every hold cell on it
proc worst_hold_path {name corner} {
    set path_ends [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/X] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        return {}
    }

    # Pick the worst of the groups, which come in the order of their clocks, not by slack
    set path_end [lindex $path_ends 0]
    foreach other [lrange $path_ends 1 end] {
        if {[get_property $other slack] < [get_property $path_end slack]} {
            set path_end $other
        }
    }
    set hold_delay 0.0
    set hold_cells 0
    set stage_delays [dict create 7_cts 0.0 8_route 0.0 9_eco 0.0]
    set cell_delays [dict create]
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell_name ""
        if {![get_property $pin is_port]} {
            set cell_name [get_full_name [get_cells -of_objects $pin]]
        }
        if {$previous ne ""} {
            lassign $previous previous_arrival previous_cell
            if {[string match hold* $previous_cell]} {
                set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
                if {![dict exists $cell_delays $previous_cell]} {
                    dict set cell_delays $previous_cell 0.0
                }
                dict set cell_delays $previous_cell \
                    [expr {[dict get $cell_delays $previous_cell] + $arrival - $previous_arrival}]
                dict set stage_delays [lindex [dict get $::added $previous_cell] 0] \
                    [expr {[dict get $stage_delays [lindex [dict get $::added $previous_cell] 0]] + $arrival - $previous_arrival}]
                if {$cell_name ne $previous_cell} {
                    incr hold_cells
                }
            }
        }
        set previous [list $arrival $cell_name]
    }
    return [list $path_end [get_property $path_end slack] $hold_delay $hold_cells $stage_delays \
        [dict get $cell_delays $name]]
}

# Find the hold buffers
set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells [$inst getName]
    }
}
puts "lane_hold_classes: [llength $hold_cells] hold buffers in $timed_stage"
if {![llength $hold_cells]} {
    puts "lane_hold_classes: FAIL no hold buffers found"
    exit 1
}
set unknown {}
foreach name $hold_cells {
    if {![dict exists $added $name]} {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    puts "lane_hold_classes: FAIL [llength $unknown] hold buffers in no stage DEF, such as [lrange $unknown 0 4]"
    exit 1
}

# Port budgets count from the register nearest the mean arrival of their clock
set references [dict create]
foreach clock {core_clk scan_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    foreach corner $repair_corners {
        dict set references $corner $clock [clock_arrival $reference $clock $corner]
    }
    puts "lane_hold_classes: $clock ports count from [get_full_name $reference],\
        [join [lmap corner $repair_corners {format "%s %s ns" $corner [dict get $references $corner $clock]}] {, }]"
}
foreach corner $repair_corners {
    dict set references $corner lane_rx_clk 0.0
}

# Describe a buffer's worst path at a corner: class, ends, clocks, slack, hold delay
proc describe_path {name corner} {
    set found [worst_hold_path $name $corner]
    if {![llength $found]} {
        return {}
    }
    lassign $found path_end slack hold_delay path_cells stage_delays own_delay
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    set mode [expr {$end_clock eq "scan_clk" ? "shift" : "func"}]
    set class "$mode: [end_kind $start] > [end_kind $end]"

    # Clock arrival at the launching and capturing clock pins, or at a port's reference
    set launch ""
    if {![get_property $start is_port]} {
        set launch [clock_arrival [launch_clock_pin $start $start_clock] $start_clock $corner]
    } elseif {[dict exists $::references $corner $start_clock]} {
        set launch [dict get $::references $corner $start_clock]
    }
    set capture ""
    set capture_pin [get_property $path_end endpoint_clock_pin]
    if {$capture_pin ne "NULL" && $capture_pin ne ""} {
        set capture [clock_arrival $capture_pin $end_clock $corner]
    }
    list $class [get_full_name $start] [get_full_name $end] $start_clock $end_clock $slack $hold_delay \
        $path_cells $launch $capture $stage_delays $own_delay
}

# Time each buffer's worst path at both corners with the session's margins
set paths [dict create]
set unconstrained {}
foreach name $hold_cells {
    foreach corner $repair_corners {
        set path [describe_path $name $corner]
        if {![llength $path]} {
            lappend unconstrained $name/$corner
            continue
        }
        dict set paths $name $corner $path
    }
}
puts "lane_hold_classes: timed [dict size $paths] buffers with the session's margins"
if {[llength $unconstrained]} {
    puts "lane_hold_classes: FAIL [llength $unconstrained] buffers on no constrained hold path,\
        such as [lrange $unconstrained 0 4]"
    exit 1
}

# Time them again with the sign-off's constraints alone, the SRAMs' extra hold uncertainty
# taken off. The shift input delays stay, because the shift mode carries the same ones.
set macro_pins {}
foreach macro [flow_macros $buffer_macro] {
    foreach pin $macro_clock_pins {
        lappend macro_pins [$macro getName]/$pin
    }
}
set_clock_uncertainty -hold $hold_uncertainty [get_pins $macro_pins]
set signoff [dict create]
foreach name $hold_cells {
    foreach corner $repair_corners {
        set found [worst_hold_path $name $corner]
        if {![llength $found]} {
            puts "lane_hold_classes: FAIL $name has no hold path at $corner with the sign-off's constraints"
            exit 1
        }
        lassign $found path_end slack hold_delay
        dict set signoff $name $corner [list $slack [expr {$slack - $hold_delay}]]
    }
}

# Write a row for each buffer, classed by the corner where its path has least slack without
# hold cells, which is the path that the buffer repairs
set channel [open $output w]
puts $channel "# Written by scripts/lane_hold_classes.tcl from $build_dir/$timed_stage.odb on $parasitics"
puts $channel [join {buffer master area_um2 stage first_master corner class start end start_clock end_clock \
    slack_ns hold_delay_ns hold_cells slack_without_ns signoff_without_ns launch_clock_ns capture_clock_ns \
    fast_own_delay_ns slow_own_delay_ns fast_cts_delay_ns fast_route_delay_ns fast_eco_delay_ns \
    fast_class fast_slack_ns fast_without_ns fast_signoff_slack_ns fast_signoff_without_ns \
    slow_class slow_slack_ns slow_without_ns slow_signoff_slack_ns slow_signoff_without_ns} \t]
set summary [dict create]
foreach name $hold_cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
    lassign [dict get $added $name] stage first_master
    set withouts [dict create]
    foreach corner $repair_corners {
        lassign [dict get $paths $name $corner] class start end start_clock end_clock slack hold_delay
        dict set withouts $corner [expr {$slack - $hold_delay}]
    }
    set corner [lindex [lsort -real -stride 2 -index 1 $withouts] 0]
    lassign [dict get $paths $name $corner] class start end start_clock end_clock slack hold_delay path_cells \
        launch capture
    set without [dict get $withouts $corner]
    set signoff_without [tcl::mathfunc::min {*}[lmap other $repair_corners {
        lindex [dict get $signoff $name $other] 1}]]
    set row [list $name [$master getName] [format %.3f $area] $stage $first_master $corner $class $start $end \
        $start_clock $end_clock [format %.4f $slack] [format %.4f $hold_delay] $path_cells [format %.4f $without] \
        [format %.4f $signoff_without] $launch $capture]
    foreach other {fast slow} {
        lappend row [format %.4f [lindex [dict get $paths $name $other] 11]]
    }
    set fast_stage_delays [lindex [dict get $paths $name fast] 10]
    foreach added_stage {7_cts 8_route 9_eco} {
        lappend row [format %.4f [dict get $fast_stage_delays $added_stage]]
    }
    foreach other {fast slow} {
        lassign [dict get $signoff $name $other] other_signoff_slack other_signoff_without
        lappend row [lindex [dict get $paths $name $other] 0] [format %.4f [lindex [dict get $paths $name $other] 5]] \
            [format %.4f [dict get $withouts $other]] [format %.4f $other_signoff_slack] \
            [format %.4f $other_signoff_without]
    }
    puts $channel [join $row \t]
    lassign [lrange [dict get $paths $name fast] 8 9] fast_launch fast_capture
    dict lappend summary $class [list $area $without $signoff_without $stage $fast_launch $fast_capture $corner]
}
close $channel

# Sum up each class, then each stage
proc column_stats {rows column} {
    set values [lmap row $rows {lindex $row $column}]
    set worst [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set missed 0
    foreach value $values {
        if {$value < 0} {
            incr missed
        }
    }
    list $worst $mean $missed
}
proc mean_of {rows column} {
    set values [lsearch -all -inline -not [lmap row $rows {lindex $row $column}] {}]
    if {![llength $values]} {
        return -
    }
    format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts [format "lane_hold_classes: %-54s %5s %5s %8s %6s %6s %7s %7s %4s %7s %7s %4s  %s" class buffers slow \
    area_um2 launch capture worst mean miss so_worst so_mean miss "cts/route/eco"]
foreach class [lsort [dict keys $summary]] {
    set class_rows [dict get $summary $class]
    set area [tcl::mathop::+ {*}[lmap row $class_rows {lindex $row 0}]]
    lassign [column_stats $class_rows 1] worst mean missed
    lassign [column_stats $class_rows 2] signoff_worst signoff_mean signoff_missed
    set by_stage [lmap stage {7_cts 8_route 9_eco} {llength [lsearch -all -index 3 $class_rows $stage]}]
    puts [format "lane_hold_classes: %-54s %5d %5d %8.1f %6s %6s %7.3f %7.3f %4d %7.3f %7.3f %4d  %s" $class \
        [llength $class_rows] [llength [lsearch -all -index 6 $class_rows slow]] $area \
        [mean_of $class_rows 4] [mean_of $class_rows 5] $worst $mean $missed \
        $signoff_worst $signoff_mean $signoff_missed [join $by_stage /]]
}
foreach stage $stages {
    set count 0
    set area 0.0
    dict for {class class_rows} $summary {
        foreach row $class_rows {
            if {[lindex $row 3] eq $stage} {
                incr count
                set area [expr {$area + [lindex $row 0]}]
            }
        }
    }
    puts [format "lane_hold_classes: added at %-8s %5d buffers %8.1f um2" $stage $count $area]
}
puts "lane_hold_classes: wrote $output"
