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
    }
}
close $table

if {$failed} {
    puts "clock_tree: FAIL $mode"
    exit 1
}
puts "clock_tree: PASS $mode"
