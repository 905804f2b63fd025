# Clock insertion and skew through all levels

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Limits of the specification: insertion and skew in ns, from the bank's ports. The
# specification bounds no scan_clk tree; it shifts the same registers as core_clk, so it is
# held to core_clk's limits. Each mode is loaded in a session of its own.
set mode_limits {
    func {
        core_clk     {5.1 0.8}
        lane0_rx_clk {2.7 0.5}
        lane1_rx_clk {2.7 0.5}
        lane2_rx_clk {2.7 0.5}
        lane3_rx_clk {2.7 0.5}
        reg_clk      {2.7 0.5}
    }
    shift {
        scan_clk     {5.1 0.8}
    }
}
set mode [flat_env FLAT_MODE func]
if {![dict exists $mode_limits $mode]} {
    puts "clock_tree: FAIL no limits for mode $mode"
    exit 1
}
set limits [dict get $mode_limits $mode]
set scale [flat_env CLOCK_LIMIT_SCALE 1.0]

flat_load clock_tree $mode

# Take every register and macro clock pin; the gates of the lane clocks are no sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set clock_outputs [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]
    if {1 ni $clock_outputs} {
        lappend sinks $pin
    }
}
puts "clock_tree: [llength $sinks] register and macro clock pins"

# Find the power gate in front of a sink, through the tree's buffers and inverters. The
# lanes' stop gates are part of every lane clock's root, so they count as none.
proc sink_gate {pin} {
    set current $pin
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} {
            return ""
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_slgcp* $master]} {
            if {[string match *u_stop_gate* [get_full_name $cell]]} {
                return ""
            }
            return [get_full_name $cell]
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return ""
        }
        set current [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "no end to the clock path of [get_full_name $pin]"
}

set gated {}
set gates {}
foreach pin $sinks {
    set gate [sink_gate $pin]
    if {$gate ne ""} {
        dict set gated [get_full_name $pin] $gate
        dict set gates $gate 1
    }
}
puts "clock_tree: [dict size $gated] sinks behind [dict size $gates] clock gates"

# Read the late arrival of each clock's rising edge at every sink and corner
set arrivals {}
foreach corner $corners {
    foreach pin $sinks {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        foreach {match clock late} [regexp -all -inline -line {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
            dict lappend arrivals $clock,$corner [list $late [get_full_name $pin]]
        }
    }
}

# Judge insertion and skew of each clock at each corner
set failed 0
set table [open $report_dir/clock_tree_$mode.rpt w]
puts $table [format "%-13s %-5s %6s %9s %9s %7s %s" clock corner sinks insertion limit skew limit]
foreach {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    set insertion_limit [expr {$insertion_limit * $scale}]
    set skew_limit [expr {$skew_limit * $scale}]
    foreach corner $corners {
        if {![dict exists $arrivals $clock,$corner]} {
            puts "clock_tree: FAIL $clock reaches no sink at the $corner corner"
            set failed 1
            continue
        }
        set sorted [lsort -real -index 0 [dict get $arrivals $clock,$corner]]
        lassign [lindex $sorted 0] earliest first_pin
        lassign [lindex $sorted end] latest last_pin
        set skew [expr {$latest - $earliest}]
        set verdict ok
        if {$latest > $insertion_limit || $skew > $skew_limit} {
            set verdict over
            set failed 1
        }
        set line [format "%-13s %-5s %6d %9.3f %9.3f %7.3f %5.3f  %s" \
            $clock $corner [llength $sorted] $latest $insertion_limit $skew $skew_limit $verdict]
        puts "clock_tree: $line"
        puts $table "$line\n    latest $last_pin\n    earliest $first_pin"

        # Split the sinks into those behind a power gate and the free ones
        set split {}
        foreach item $sorted {
            dict lappend split [expr {[dict exists $gated [lindex $item 1]] ? "gated" : "free"}] [lindex $item 0]
        }
        set ranges {}
        foreach kind {gated free} {
            if {[dict exists $split $kind]} {
                set values [dict get $split $kind]
                lappend ranges [format "%s %d from %.3f to %.3f" $kind [llength $values] \
                    [lindex $values 0] [lindex $values end]]
            }
        }
        if {[dict exists $split gated] && [dict exists $split free]} {
            set gated_mean [expr {[tcl::mathop::+ {*}[dict get $split gated]] / [llength [dict get $split gated]]}]
            set free_mean [expr {[tcl::mathop::+ {*}[dict get $split free]] / [llength [dict get $split free]]}]
            lappend ranges [format "mean gated less free %.3f" [expr {$gated_mean - $free_mean}]]
        }
        puts "clock_tree: $clock $corner [join $ranges {, }]"
        puts $table "    [join $ranges {, }]"
    }
}
close $table

if {$failed} {
    puts "clock_tree: FAIL $mode"
    exit 1
}
puts "clock_tree: PASS $mode"
