# Lane partition functional ECO on the released database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lane.tcl]

# The released database stands in this folder as 0_release
lane_load 0_release
set block [ord::get_db_block]
set before [flow_masters]
set nets_before [llength [$block getNets]]

# Keep the partition's ports as released. The cells and nets on every port stay as they
# are, so that its abstract and its timing at the pins, on which the bank was built, stay.
set port_cells 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
        incr port_cells
    }
}
puts "eco: $port_cells cells on the ports are left untouched"

# Note where every released cell stands
set released_status [dict create]
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}

# Apply the patch: new registers and logic, rewired D inputs, dead gates removed. The patch
# keeps the names of every net that it touches in eco_touched.
remove_fillers
global_route -start_incremental
set eco_touched {}
source $::env(ECO_PATCH)
puts "eco: [llength $eco_added] cells created by the patch"
set max_fanout 8

# Place each new cell at the middle of the placed cells that it connects to. Cells that
# connect only to other new cells wait for those, so a few passes place them all.
proc eco_neighbour_center {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set waiting $eco_added
for {set pass 0} {[llength $waiting] && $pass < 20} {incr pass} {
    set still {}
    foreach inst $waiting {
        set center [eco_neighbour_center $inst]
        if {![llength $center]} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$center
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting]} {
    error "[llength $waiting] new cells connect to no placed cell"
}

# Keep the clock nets within the SDC's fanout limit. The tree's leaves are full, so the
# new flops on an over-full leaf, and the nearest of its old sinks that the limit needs,
# move behind a buffer of the leaf's own cell.
set clock_buffers 0
set clock_nets {}
foreach inst $eco_added {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend clock_nets [[$iterm getNet] getName]
    }
}
foreach name [lsort -unique $clock_nets] {
    set net [$block findNet $name]
    set driver NULL
    set new_sinks {}
    set old_sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[lsearch -exact $eco_added [$iterm getInst]] >= 0} {
            lappend new_sinks $iterm
        } else {
            lappend old_sinks $iterm
        }
    }
    set excess [expr {[llength $new_sinks] + [llength $old_sinks] - $max_fanout}]
    if {$excess <= 0} continue

    # Take the old sinks nearest the first new flop
    lassign [[[lindex $new_sinks 0] getInst] getLocation] x0 y0
    set ranked {}
    foreach iterm $old_sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend ranked [list [expr {hypot($x - $x0, $y - $y0)}] $iterm]
    }
    set moved $new_sinks
    foreach item [lsort -real -index 0 $ranked] {
        if {[llength $moved] > $excess} break
        lappend moved [lindex $item 1]
    }
    set pins {}
    foreach iterm $moved {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set cell [[[$driver getInst] getMaster] getName]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name eco_clkbuf_$clock_buffers \
        -net_name eco_clknet_$clock_buffers -location [list [flow_microns $x0] [flow_microns $y0]]]
    lappend eco_added [$block findInst [get_full_name $buffer]]
    lappend eco_touched $name
    incr clock_buffers
}
puts "eco: $clock_buffers clock buffers keep the leaves within a fanout of $max_fanout"

# Legalize the new cells in the free space with every released cell locked
proc eco_lock_released {before status} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [dict get $status $name] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc eco_unlock_released {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
}
eco_lock_released $before $released_status
detailed_placement
eco_unlock_released $released_status
global_connect

# Buffer the new logic's long nets and size its cells on estimated wires. The new cells
# come from synthesis at their smallest size, and their paths run through the aligner's
# candidate logic, which the release closed only by sizing. Timing is repaired again on
# the extracted routes by the partition's own ECO stage that follows.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
eco_lock_released $before $released_status
detailed_placement
eco_unlock_released $released_status
check_placement -verbose

# Reroute every net whose pins changed: the patch's nets and those of new or resized cells
set after [flow_masters]
dict for {name master} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend eco_touched [$net getName]
            }
        }
    }
}
set rerouted 0
foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental

# Repair antennas on the new routes, fill the rows and route in detail
repair_antennas $diode_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement -verbose
flow_check_supplies
detailed_route -output_drc [flow_report_file 8_route_drc.rpt]
set channel [open [flow_report_file 8_route_drc.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$markers} {
    error "$markers routing violations remain"
}
check_antennas -report_file [flow_report_file 8_route_antennas.rpt]

# List every cell added, removed and resized
set after [flow_masters]
set channel [open [flow_report_file eco_cells.rpt] w]
set counts [dict create added 0 removed 0 resized 0]
dict for {name master} $after {
    if {![dict exists $before $name]} {
        puts $channel "added $name $master"
        dict incr counts added
    } elseif {[dict get $before $name] ne $master} {
        puts $channel "resized $name [dict get $before $name] $master"
        dict incr counts resized
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        puts $channel "removed $name $master"
        dict incr counts removed
    }
}
puts $channel "nets_rerouted $rerouted"
close $channel
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, $rerouted nets rerouted"
puts "eco: nets before [set nets_before], after [llength [$block getNets]]"

# Save under the routed stage's name, so that the partition's own ECO and finish stages
# run on it unchanged
flow_save 8_route
