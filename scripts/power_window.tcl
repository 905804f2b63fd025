# Power over a window of the bench

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}
set groups {clock register combinational sram}

proc power_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc power_fail {message} {
    puts "power_window: FAIL $message"
    exit 1
}

proc mw {watts {digits 3}} {
    set text [format %.${digits}f [expr {$watts * 1e3}]]
    if {$text == 0} {
        return [format %.${digits}f 0.0]
    }
    return $text
}

set window [power_env POWER_WINDOW window]
set out_dir [file normalize [power_env POWER_OUT_DIR [pwd]]]
set build [power_env POWER_BUILD $root/build]
set lane_netlist [power_env POWER_LANE_NETLIST $build/pnr/pcs_lane/final.v]
set bank_netlist [power_env POWER_BANK_NETLIST $build/pnr/pcs_bank/final.v]
set lane_spef [power_env POWER_LANE_SPEF $build/pnr/pcs_lane/final_typ.spef]
set bank_spef [power_env POWER_BANK_SPEF $build/pnr/pcs_bank/final_typ.spef]
set activity [power_env POWER_ACTIVITY $out_dir/activity.saif]
set scope [power_env POWER_SCOPE TOP/pcs_bank_tb/dut]
set unannotated_limit [power_env POWER_UNANNOTATED_LIMIT 1.0]
set libs [lmap lib {
    sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
} { file join $kit $lib }]
if {[info commands set_thread_count] ne ""} {
    set_thread_count [power_env POWER_THREADS 4]
}

# Check the inputs
foreach path [concat $libs [list $lane_netlist $bank_netlist $lane_spef $bank_spef $activity]] {
    if {![file isfile $path]} {
        power_fail "missing $path"
    }
}
file mkdir $out_dir
puts "power_window: $window, activity $activity under $scope"

# Take only the nominal extraction, which the typical corner uses unscaled
foreach spef [list $lane_spef $bank_spef] {
    set channel [open $spef]
    set head [read $channel 4096]
    close $channel
    set scale missing
    regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $head match scale
    if {![string is double -strict $scale] || $scale != 1.0} {
        power_fail "$spef is not the nominal extraction (*C_UNIT $scale)"
    }
}

# Read the window's length from the activity header
set channel [open $activity]
set head [read $channel 4096]
close $channel
if {![regexp {\(DURATION\s+(\d+)\)} $head match duration]} {
    power_fail "no DURATION in $activity"
}
if {![regexp {\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $head match step unit]} {
    power_fail "no TIMESCALE in $activity"
}
set window_ns [expr {$duration * $step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
if {$window_ns <= 0.0} {
    power_fail "empty window in $activity (DURATION $duration)"
}
puts [format "power_window: %s is %.1f ns long, %.1f core cycles" $window $window_ns [expr {$window_ns / 8.0}]]

# Load both levels, each partition from its own netlist
foreach lib $libs {
    read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $bank_netlist
link_design -hier pcs_bank
set scene [lindex [get_scenes] 0]

# Define the clocks only to find their networks. They are deleted before the power is
# computed, because the timer gives a clock's own waveform to the pins of its source net,
# which would count a stopped clock as running.
create_clock -name core_clk -period 8.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_rx_clk -period 7.999 [get_ports lane${lane}_rx_clk]
}
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# Sort every leaf cell into its level and group. A cell is on a clock network when the timer
# marks one of its outputs as a clock: the tree's buffers and inverters, the root muxes and
# the clock gates.
set master_kinds [dict create]
set level_cells [dict create]
set clock_count 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical==0" *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![dict exists $master_kinds $master]} {
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_memory]} {
            set kind sram
        } elseif {[get_property $lib_cell is_sequential]} {
            set kind register
        } else {
            set kind combinational
        }
        dict set master_kinds $master $kind
    }
    set group [dict get $master_kinds $master]
    set pins [get_pins -quiet -of_objects $cell]
    if {[llength $pins] == 0} {
        set group physical
    }
    foreach pin $pins {
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            set group clock
            incr clock_count
            break
        }
    }
    set divider [string first / $name]
    if {$divider < 0} {
        set level top
        set local $name
    } else {
        set level [string range $name 0 [expr {$divider - 1}]]
        set local [string range $name [expr {$divider + 1}] end]
    }
    set cell_object($name) $cell
    set cell_info($name) [list $level $local $master $group]
    dict lappend level_cells $level $local
}
delete_clock -all
puts "power_window: [array size cell_info] leaf cells, $clock_count of them on the clock networks"
if {$clock_count == 0} {
    power_fail "no cell found on a clock network"
}

# Read the parasitics of the top and of each partition
read_spef $bank_spef
foreach partition $partitions {
    read_spef -path $partition $lane_spef
}

# Read the activity and count the pins it reached
if {[catch {read_saif -scope $scope $activity} message]} {
    power_fail "cannot read $activity under scope $scope: $message"
}
set annotation_report $out_dir/annotation.rpt
report_activity_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set annotation [read $channel]
close $channel
set origins [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s*([a-z_]+)\s+(\d+)\s*$} $line match origin count]} {
        dict set origins $origin $count
    }
}
if {![dict exists $origins unannotated]} {
    power_fail "no count of unannotated pins in $annotation_report"
}
set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
set unannotated [dict get $origins unannotated]
if {$annotated == 0} {
    power_fail "no pin annotated from $activity under scope $scope"
}
set unannotated_percent [expr {100.0 * $unannotated / ($annotated + $unannotated)}]
puts [format "power_window: %d pins annotated, %d without activity (%.2f %%), listed in %s" \
    $annotated $unannotated $unannotated_percent $annotation_report]
if {$unannotated_percent > $unannotated_limit} {
    power_fail [format "%.2f %% of the pins have no activity, more than %s %%" $unannotated_percent $unannotated_limit]
}

# Take the power of every leaf cell
foreach name [array names cell_info] {
    lassign [sta::instance_power $cell_object($name) $scene] internal switching leakage
    lappend cell_info($name) $internal $switching $leakage
}

# Check the cells against the timer's own total
set design_total [lindex [sta::design_power $scene] 3]
set cell_total 0.0
foreach name [array names cell_info] {
    lassign $cell_info($name) level local master group internal switching leakage
    set cell_total [expr {$cell_total + $internal + $switching + $leakage}]
}
if {$design_total <= 0.0 || abs($cell_total - $design_total) > 1e-4 * $design_total} {
    power_fail "the cells add up to [mw $cell_total] mW, the design to [mw $design_total] mW"
}

# Units: the first level of instances under a level, with a generate block joined to the
# instance in it, and one level further in the three wrappers that hold four ports each
set split_units {u_lane_rx u_lane_tx u_rxcore}

proc unit_of_name {local} {
    set parts [lrange [split $local .] 0 end-1]
    if {[llength $parts] == 0} {
        return ""
    }
    set unit [lindex $parts 0]
    if {[llength $parts] > 1 && ([string match g_* $unit] || $unit in $::split_units)} {
        append unit .[lindex $parts 1]
    }
    return $unit
}

# Cells that a cell drives, or that drive it, within its own level, and the partition pins and
# bank ports that it reaches
proc neighbours {level local direction} {
    set name [expr {$level eq "top" ? $local : "$level/$local"}]
    set other [expr {$direction eq "output" ? "input" : "output"}]
    set cells {}
    set edges {}
    foreach pin [get_pins -quiet -of_objects $::cell_object($name) -filter "direction==$direction"] {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach far [get_pins -quiet -of_objects $net -filter "direction==$other"] {
                set far_cell [get_cells -of_objects $far]
                set far_name [get_full_name $far_cell]
                if {[get_property $far_cell is_hierarchical]} {
                    lappend edges "(pins of $far_name)"
                } elseif {$far_name ne $name && [info exists ::cell_info($far_name)] && [lindex $::cell_info($far_name) 0] eq $level} {
                    lappend cells [lindex $::cell_info($far_name) 1]
                }
            }
            if {$level eq "top" && [llength [get_ports -quiet -of_objects $net]] > 0} {
                lappend edges "(bank ports)"
            }
        }
    }
    return [list $cells $edges]
}

# Name the most frequent entry of a list, the first by name on a tie
proc most_frequent {values} {
    set counts [dict create]
    foreach value $values {
        dict incr counts $value
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
}

# Give each unnamed cell the unit that most of its neighbours have, until nothing changes
proc spread_units {units_name cells neighbour_lists} {
    upvar $units_name units
    while {[llength $cells] > 0} {
        set found {}
        set left {}
        foreach local $cells {
            set known {}
            foreach other [dict get $neighbour_lists $local] {
                if {[dict exists $units $other]} {
                    lappend known [dict get $units $other]
                }
            }
            if {[llength $known] == 0} {
                lappend left $local
            } else {
                lappend found $local [most_frequent $known]
            }
        }
        if {[llength $found] == 0} {
            break
        }
        foreach {local unit} $found {
            dict set units $local $unit
        }
        set cells $left
    }
    return $cells
}

# Assign units in one partition and at the top. Registers and macros keep their RTL names, so
# a cell without a hierarchical name is a gate of synthesis or a buffer of the layout. It takes
# the unit of the cells it drives, else of the cells that drive it, else of the partition whose
# pins it connects, else of the bank's ports.
proc level_units {level own} {
    set units [dict create]
    set unnamed {}
    foreach local [dict get $::level_cells $level] {
        set name [expr {$level eq "top" ? $local : "$level/$local"}]
        set group [lindex $::cell_info($name) 3]
        set unit [unit_of_name $local]
        if {$group eq "physical"} {
            set unit (physical)
        } elseif {$unit eq "" && $group in {register sram}} {
            set unit $own
        }
        if {$unit eq ""} {
            lappend unnamed $local
        } else {
            dict set units $local $unit
        }
    }
    set loads [dict create]
    set drivers [dict create]
    set edges [dict create]
    foreach local $unnamed {
        lassign [neighbours $level $local output] load_cells load_edges
        lassign [neighbours $level $local input] driver_cells driver_edges
        dict set loads $local $load_cells
        dict set drivers $local $driver_cells
        dict set edges $local [concat $load_edges $driver_edges]
    }
    set left $unnamed
    set placed [dict create loads 0 drivers 0 pins 0]
    while {[llength $left] > 0} {
        set before [llength $left]
        set after_loads [spread_units units $left $loads]
        set after_drivers [spread_units units $after_loads $drivers]
        dict incr placed loads [expr {[llength $left] - [llength $after_loads]}]
        dict incr placed drivers [expr {[llength $after_loads] - [llength $after_drivers]}]
        set left {}
        foreach local $after_drivers {
            set pins [lsearch -all -inline -glob [dict get $edges $local] "(pins of *"]
            if {[llength $pins] > 0} {
                dict set units $local [most_frequent $pins]
            } elseif {[llength [dict get $edges $local]] > 0} {
                dict set units $local "(bank ports)"
            } else {
                lappend left $local
                continue
            }
            dict incr placed pins
        }
        if {[llength $left] == $before} {
            break
        }
    }
    foreach local $left {
        dict set units $local unassigned
    }
    puts [format "power_window: %s: %d cells, %d without a hierarchical name: %d placed by their loads, %d by their drivers, %d by pins or ports, %d unassigned" \
        $level [llength [dict get $::level_cells $level]] [llength $unnamed] [dict get $placed loads] \
        [dict get $placed drivers] [dict get $placed pins] [llength $left]]
    return $units
}

set start [clock seconds]
set lane_units [level_units [lindex $partitions 0] (partition)]
set top_units [level_units top (bank)]
puts "power_window: units assigned in [expr {[clock seconds] - $start}] s"

# Add up each level by group and by unit. The partitions share one netlist, so the first
# partition's units hold for all four.
proc add_to {array_name key value} {
    upvar $array_name sums
    if {![info exists sums($key)]} {
        set sums($key) 0.0
    }
    set sums($key) [expr {$sums($key) + $value}]
}

set levels [concat $partitions top]
foreach name [array names cell_info] {
    lassign $cell_info($name) level local master group internal switching leakage
    set units [expr {$level eq "top" ? $top_units : $lane_units}]
    set unit [expr {[dict exists $units $local] ? [dict get $units $local] : "unassigned"}]
    lappend cell_info($name) $unit
    set dynamic [expr {$internal + $switching}]
    foreach part [list $level bank] {
        if {$group ne "physical"} {
            add_to sum $part,$group $dynamic
        }
        add_to sum $part,leakage $leakage
        add_to sum $part,total [expr {$dynamic + $leakage}]
        add_to sum $part,unassigned [expr {$unit eq "unassigned" ? $dynamic + $leakage : 0.0}]
    }
    add_to unit_sum $level,$unit,internal $internal
    add_to unit_sum $level,$unit,switching $switching
    add_to unit_sum $level,$unit,leakage $leakage
    set level_unit($level,$unit) 1
}

# Write every cell with power. The table keeps six decimals of a milliwatt, because a register
# draws a few microwatts and an inverter less than one.
set table $out_dir/instances.tsv
set channel [open $table w]
puts $channel "# Power of each cell over the window $window, written by scripts/power_window.tcl from $activity"
puts $channel "# Cells without power (fill) are left out. Power in mW at the typical corner."
puts $channel [join {instance cell level unit group internal switching leakage total} \t]
foreach name [lsort [array names cell_info]] {
    lassign $cell_info($name) level local master group internal switching leakage unit
    set total [expr {$internal + $switching + $leakage}]
    if {$total == 0.0} {
        continue
    }
    puts $channel [join [list $name $master $level $unit $group [mw $internal 6] [mw $switching 6] [mw $leakage 6] \
        [mw $total 6]] \t]
}
close $channel

# Write the summary: every level by group, then the units of each level
set summary $out_dir/summary.txt
set channel [open $summary w]
puts $channel "Power over the window $window, written by scripts/power_window.tcl"
puts $channel [format "Activity %s, %.1f ns (%.1f core cycles), scope %s" $activity $window_ns [expr {$window_ns / 8.0}] $scope]
puts $channel "Netlists $lane_netlist (u_lane0 to u_lane3) and $bank_netlist"
puts $channel "Parasitics $lane_spef and $bank_spef, Liberty at the typical corner (1.20 V, 25 C)"
puts $channel [format "Pins annotated %d, without activity %d (%.2f %%)" $annotated $unannotated $unannotated_percent]
puts $channel ""
puts $channel "Groups in mW (dynamic power of each group, leakage of every cell apart)"
set columns [concat $groups leakage total unassigned]
puts $channel [format "%-8s %13s %13s %13s %13s %13s %13s %13s" level {*}$columns]
foreach part [concat $levels bank] {
    set row [format "%-8s" $part]
    foreach column $columns {
        append row [format " %13s" [mw [expr {[info exists sum($part,$column)] ? $sum($part,$column) : 0.0}]]]
    }
    puts $channel $row
}
foreach level $levels {
    puts $channel ""
    puts $channel "Units of $level in mW"
    puts $channel [format "%-28s %10s %10s %10s %10s %7s" unit internal switching leakage total share]
    set rows {}
    foreach key [array names level_unit $level,*] {
        set unit [string range $key [string length $level,] end]
        set total [expr {$unit_sum($level,$unit,internal) + $unit_sum($level,$unit,switching) + $unit_sum($level,$unit,leakage)}]
        lappend rows [list $unit $total]
    }
    foreach row [lsort -real -decreasing -index 1 $rows] {
        lassign $row unit total
        puts $channel [format "%-28s %10s %10s %10s %10s %6.1f%%" $unit [mw $unit_sum($level,$unit,internal)] \
            [mw $unit_sum($level,$unit,switching)] [mw $unit_sum($level,$unit,leakage)] [mw $total] \
            [expr {100.0 * $total / $sum($level,total)}]]
    }
}
close $channel

# Print the figures as key and value
set figures [list window_ns [format %.1f $window_ns] window_cycles [format %.1f [expr {$window_ns / 8.0}]] \
    annotated_pins $annotated unannotated_pins $unannotated unannotated_percent [format %.2f $unannotated_percent]]
foreach part [concat bank $levels] {
    lappend figures ${part}_mw [mw $sum($part,total)]
}
foreach part [concat bank $levels] {
    foreach column [concat $groups leakage] {
        lappend figures ${part}_${column}_mw [mw [expr {[info exists sum($part,$column)] ? $sum($part,$column) : 0.0}]]
    }
}
lappend figures unassigned_mw [mw $sum(bank,unassigned)] \
    unassigned_percent [format %.2f [expr {100.0 * $sum(bank,unassigned) / $sum(bank,total)}]]
set channel [open $out_dir/figures.txt w]
foreach {key value} $figures {
    puts "power_window: $window $key $value"
    puts $channel "power_window: $window $key $value"
}
close $channel
puts "power_window: wrote $summary, $table and $out_dir/figures.txt"
