# Hold buffers of the bank by the path they repair

source [file join [file dirname [info script]] .. flow pcs_bank settings.tcl]
source [file join [file dirname [info script]] .. flow pcs_bank bank.tcl]

set stage final
if {[info exists ::env(HOLD_STAGE)]} {
    set stage $::env(HOLD_STAGE)
}
set output $build_dir/reports/hold_classes.tsv
if {[info exists ::env(HOLD_OUTPUT)]} {
    set output $::env(HOLD_OUTPUT)
}
set corner fast

# Note the stage that added each hold buffer, from the stage DEFs
set repair_stages {7_cts 8_grt 10_eco}
set added [dict create]
foreach repair_stage [concat $repair_stages final] {
    set def $build_dir/$repair_stage.def
    if {![file exists $def]} {
        continue
    }
    set channel [open $def]
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*- (hold\S*) } $line -> name]} {
            incr found
            if {![dict exists $added $name]} {
                dict set added $name $repair_stage
            }
        }
    }
    close $channel
    puts "hold_classes: $found hold buffers in $repair_stage.def"
}

# Load the routed bank with its parasitics at both corners, or a stage without them on
# placement estimates, as the tree stage's repair saw it
bank_load $stage
if {[file exists $build_dir/${stage}_fast.spef]} {
    bank_read_spef $stage
    puts "hold_classes: parasitics of $stage read"
} else {
    estimate_parasitics -placement
    bank_propagate
    estimate_parasitics -placement
    puts "hold_classes: no parasitics of $stage, placement estimate used"
}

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

# Name the kind of object at one end of a path
proc end_kind {object} {
    if {[get_property $object is_port]} {
        return "[port_side [get_full_name $object]]_port"
    }
    set cell [get_cells -of_objects $object]
    set master [get_property $cell ref_name]
    if {$master eq $::partition} {
        return partition
    }
    if {$master eq $::counter_macro} {
        return counter_sram
    }
    return bank_register
}

# Rising arrival of the clock at a clock pin, early at this corner
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene $::corner -digits 4 $pin}
    if {![regexp -line {^\([a-z_0-9]+ \^\) r ([-0-9.]+):} $text -> early]} {
        return ""
    }
    return $early
}

# Find the clock pin of the cell that launches from a pin
proc launch_clock_pin {pin clock} {
    set clock_name [get_name $clock]
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate is_register_clock]} {
            foreach pin_clock [get_property $candidate clocks] {
                if {[get_name $pin_clock] eq $clock_name} {
                    return $candidate
                }
            }
        }
    }
    error "no clock pin of $clock_name on the cell of [get_full_name $pin]"
}

# Find the hold buffers
set summary [dict create]
set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells [$inst getName]
    }
}
puts "hold_classes: [llength $hold_cells] hold buffers in $stage"
if {![llength $hold_cells]} {
    puts "hold_classes: FAIL no hold buffers found"
    exit 1
}

# The core_clk ports count their budgets from the register nearest the mean arrival
set core_reference [lindex [at_mean_arrival core_clk] end]
set core_reference_arrival [clock_arrival $core_reference]
puts "hold_classes: core_clk ports count from [get_full_name $core_reference] at $core_reference_arrival ns"

# Take each buffer's worst hold path and the share of its delay that hold cells add
set channel [open $output w]
puts $channel [join {buffer master area_um2 stage class start end slack_ns hold_delay_ns slack_without_ns launch_clock_ns capture_clock_ns} \t]
set unparsed 0
foreach name $hold_cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
    set added_at [expr {[dict exists $added $name] ? [dict get $added $name] : "-"}]
    set output_pin [get_pins $name/X]
    set path_ends [find_timing_paths -path_delay min -corner $corner -through $output_pin \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        puts $channel [join [list $name [$master getName] $area $added_at unconstrained - - - - - - -] \t]
        incr unparsed
        continue
    }

    # Take the worst of the groups, which come in the order of their clocks
    set path_end [lindex $path_ends 0]
    foreach other [lrange $path_ends 1 end] {
        if {[get_property $other slack] < [get_property $path_end slack]} {
            set path_end $other
        }
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set start_kind [end_kind $start]
    set end_kind [end_kind $end]

    # Sum the delay of every hold cell on the path, with the wire that it drives
    set hold_delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell_name ""
        if {![get_property $pin is_port]} {
            set cell_name [get_full_name [get_cells -of_objects $pin]]
        }
        if {$previous ne ""} {
            set previous_cell [lindex $previous 2]
            if {[string match hold* $previous_cell]} {
                set hold_delay [expr {$hold_delay + $arrival - [lindex $previous 1]}]
            }
        }
        set previous [list $pin $arrival $cell_name]
    }

    # Clock arrival at the launching and capturing clock pins
    set launch ""
    set start_clock [get_property $path_end startpoint_clock]
    if {![get_property $start is_port]} {
        set launch [clock_arrival [launch_clock_pin $start $start_clock]]
    } elseif {[get_name $start_clock] eq "core_clk"} {
        set launch $core_reference_arrival
    }
    set capture ""
    set capture_pin [get_property $path_end endpoint_clock_pin]
    if {$capture_pin ne "NULL" && $capture_pin ne ""} {
        set capture [clock_arrival $capture_pin]
    }
    set class "$start_kind>$end_kind"
    set without [expr {$slack - $hold_delay}]
    puts $channel [join [list $name [$master getName] [format %.3f $area] $added_at $class \
        [get_full_name $start] [get_full_name $end] [format %.4f $slack] [format %.4f $hold_delay] \
        [format %.4f $without] $launch $capture] \t]
    dict lappend summary $class [list $area $without $launch $capture $added_at]
}
close $channel

# Sum up each class
puts [format "hold_classes: %-30s %6s %9s %8s %8s %9s %9s %6s  %s" class buffers area_um2 launch capture \
    worst_ns mean_ns missed [join $repair_stages /]]
foreach class [lsort [dict keys $summary]] {
    set rows [dict get $summary $class]
    set count [llength $rows]
    set area 0.0
    set worst ""
    set total 0.0
    set missed 0
    foreach row $rows {
        lassign $row cell_area without
        set area [expr {$area + $cell_area}]
        set total [expr {$total + $without}]
        if {$worst eq "" || $without < $worst} {
            set worst $without
        }
        if {$without < 0} {
            incr missed
        }
    }
    set means {}
    foreach column {2 3} {
        set values [lsearch -all -inline -not [lmap row $rows {lindex $row $column}] {}]
        lappend means [expr {[llength $values] ? [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}]
    }
    set by_stage [lmap repair_stage $repair_stages {llength [lsearch -all -index 4 $rows $repair_stage]}]
    puts [format "hold_classes: %-30s %6d %9.1f %8s %8s %9.3f %9.3f %6d  %s" $class $count $area {*}$means \
        $worst [expr {$total / $count}] $missed [join $by_stage /]]
}
puts "hold_classes: wrote $output, $unparsed buffers on no constrained path"
