# Spare cell procedures

# Group layout: two rows, each a list of kind and master, left to right. The tie cells come
# first in their row, and each takes the inputs of the cells named after it in spare_ties.
proc spare_group_rows {} {
    return $::spare_rows
}

proc spare_group_width {} {
    set width 0.0
    foreach row [spare_group_rows] {
        set row_width 0.0
        foreach {kind master} $row {
            set row_width [expr {$row_width + [flow_microns [[[ord::get_db] findMaster $master] getWidth]]}]
        }
        set width [expr {max($width, $row_width)}]
    }
    return $width
}

# Area of the planned groups, which the outline counts before the spares are placed
proc spare_planned_area {} {
    set area 0.0
    foreach row [spare_group_rows] {
        foreach {kind master_name} $row {
            set master [[ord::get_db] findMaster $master_name]
            set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
        }
    }
    expr {$area * $::spare_groups}
}

# Find the free row stretches: the rows as cut around the macros, less the placement
# blockages and the pin keep-outs. Each is y, x1, x2 and orientation in microns.
proc spare_free_rows {keep_outs} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [flow_microns [$box xMin]] [flow_microns [$box yMin]] \
            [flow_microns [$box xMax]] [flow_microns [$box yMax]]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [flow_microns [$box xMin]] [flow_microns [$box yMin]] \
                [flow_microns [$box xMax]] [flow_microns [$box yMax]]]
        }
    }
    lappend boxes {*}$keep_outs
    set stretches {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y1 [flow_microns [$box yMin]]
        set y2 [flow_microns [$box yMax]]
        set pieces [list [list [flow_microns [$box xMin]] [flow_microns [$box xMax]]]]
        foreach blocked $boxes {
            lassign $blocked bx1 by1 bx2 by2
            if {$by1 >= $y2 || $by2 <= $y1} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece x1 x2
                if {$bx2 <= $x1 || $bx1 >= $x2} {
                    lappend cut $piece
                    continue
                }
                if {$bx1 > $x1} {
                    lappend cut [list $x1 $bx1]
                }
                if {$bx2 < $x2} {
                    lappend cut [list $bx2 $x2]
                }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lappend stretches [list $y1 {*}$piece [$row getOrient] [flow_microns [[$row getBBox] xMin]]]
        }
    }
    return $stretches
}

# Lay a lattice of tiles over a box, no wider or taller than the pitch
proc spare_tiles {box pitch} {
    lassign $box x1 y1 x2 y2
    set columns [expr {int(ceil(($x2 - $x1) / $pitch - 1e-9))}]
    set rows [expr {int(ceil(($y2 - $y1) / $pitch - 1e-9))}]
    set width [expr {($x2 - $x1) / $columns}]
    set height [expr {($y2 - $y1) / $rows}]
    set tiles {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend tiles [list [expr {$x1 + $column * $width}] [expr {$y1 + $row * $height}] \
                [expr {$x1 + ($column + 1) * $width}] [expr {$y1 + ($row + 1) * $height}]]
        }
    }
    return $tiles
}

proc spare_inside {x y box} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

# Find the place nearest a tile's centre, inside the tile, where two abutting free stretches
# hold the group's width. Returns x, lower row y and both orientations, or nothing.
proc spare_place_in_tile {tile stretches width taken} {
    lassign $tile tx1 ty1 tx2 ty2
    set cx [expr {($tx1 + $tx2) / 2}]
    set cy [expr {($ty1 + $ty2) / 2}]
    set rows [dict create]
    foreach stretch $stretches {
        lassign $stretch y x1 x2 orient origin
        if {$y < $ty1 || $y + 2 * $::row_height > $ty2 + 1e-6} continue
        dict lappend rows [format %.3f $y] [list $x1 $x2 $orient $origin]
    }
    set best {}
    set best_distance 1e12
    foreach key [dict keys $rows] {
        set upper_key [format %.3f [expr {$key + $::row_height}]]
        if {![dict exists $rows $upper_key]} continue
        foreach lower [dict get $rows $key] {
            foreach upper [dict get $rows $upper_key] {
                lassign $lower lx1 lx2 lower_orient origin
                lassign $upper ux1 ux2 upper_orient
                set x1 [expr {max($lx1, $ux1, $tx1)}]
                set x2 [expr {min($lx2, $ux2, $tx2)}]
                if {$x2 - $x1 < $width} continue
                set x [expr {min(max($cx - $width / 2, $x1), $x2 - $width)}]
                set x [expr {$origin + floor(($x - $origin) / $::site_width + 1e-6) * $::site_width}]
                if {$x < $x1 - 1e-6} {
                    set x [expr {$x + $::site_width}]
                }
                if {$x + $width > $x2 + 1e-6} continue
                set clear 1
                foreach box $taken {
                    lassign $box bx1 by1 bx2 by2
                    if {$x < $bx2 && $bx1 < $x + $width && $key < $by2 && $by1 < $key + 2 * $::row_height} {
                        set clear 0
                    }
                }
                if {!$clear} continue
                set distance [expr {abs($x + $width / 2 - $cx) + abs($key + $::row_height - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $x $key $lower_orient $upper_orient]
                }
            }
        }
    }
    return $best
}

# Plan the groups: a coarse lattice over each region, a finer one over each dense box, whose
# tiles replace the coarse tiles centred in it. Each line: group, region, x, y, tile.
proc spare_plan {regions dense_regions keep_outs} {
    set stretches [spare_free_rows $keep_outs]
    set width [expr {[spare_group_width] + $::spare_gap}]
    set tiles {}
    foreach {name box} $dense_regions {
        foreach tile [spare_tiles $box $::spare_dense_pitch] {
            lappend tiles [list dense $tile]
        }
    }
    foreach {name box} $regions {
        foreach tile [spare_tiles $box $::spare_pitch] {
            lassign $tile x1 y1 x2 y2
            set cx [expr {($x1 + $x2) / 2}]
            set cy [expr {($y1 + $y2) / 2}]
            set dense 0
            foreach {dense_name dense_box} $dense_regions {
                if {[spare_inside $cx $cy $dense_box]} {
                    set dense 1
                }
            }
            if {!$dense} {
                lappend tiles [list general $tile]
            }
        }
    }
    set plan {}
    set taken {}
    set empty 0
    foreach entry $tiles {
        lassign $entry kind tile
        set place [spare_place_in_tile $tile $stretches $width $taken]
        if {![llength $place]} {
            incr empty
            puts "spares: no room in the $kind tile [lmap value $tile {format %.1f $value}]"
            continue
        }
        lassign $place x y
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + 2 * $::row_height}]]
        lappend plan [list [llength $plan] $kind {*}$place $tile]
    }
    puts "spares: [llength $plan] groups planned, $empty tiles without room"
    return $plan
}

# Create one group's cells, fixed, with every input on a tie cell of the group and every
# output open. Gates and ties are kept from the repairs. The flop is not, because the tree
# builder stops on a kept flop, and its clock pin is left for spare_clock_flops.
proc spare_make_group {group x y lower_orient upper_orient} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "%s_g%02d" $::spare_prefix $group]
    set rows [spare_group_rows]
    set cells {}
    set counts [dict create]
    foreach row $rows orient [list $lower_orient $upper_orient] level {0 1} {
        set cell_x $x
        foreach {kind master_name} $row {
            set master [$db findMaster $master_name]
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set name ${prefix}_${kind}_$index
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation [flow_dbu $cell_x] [flow_dbu [expr {$y + $level * $::row_height}]]
            lappend cells [list $kind $inst]
            set cell_x [expr {$cell_x + [flow_microns [$master getWidth]]}]
        }
    }

    # Tie the inputs, a tie cell to at most the fanout limit of pins
    set ties [lmap cell $cells { if {[lindex $cell 0] ne "tie"} continue; lindex $cell 1 }]
    set pins {}
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind eq "tie"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"
                && !($kind eq "flop" && [$mterm getName] eq $::spare_clock_pin)} {
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins] > [llength $ties] * $::spare_tie_fanout} {
        error "group $group has [llength $pins] inputs for [llength $ties] tie cells"
    }
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${prefix}_low_$index]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $pins [expr {$index * $::spare_tie_fanout}] \
            [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }

    # Fix every cell, and keep all but the flops from the repairs
    foreach cell $cells {
        lassign $cell kind inst
        $inst setPlacementStatus FIRM
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    return $cells
}

# Put each spare flop's clock pin on the clock net of the nearest register of a main clock
# net, one that clocks at least a tenth of the registers. The sign-off counts a register
# with a tied or open clock pin as unconstrained, so the flops join the tree of the logic
# around them, held in reset with their data tied.
proc spare_clock_flops {flops} {
    set block [ord::get_db_block]
    set registers {}
    set sinks [dict create]
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} continue
        set clock [$inst findITerm $::spare_clock_pin]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {![string match *df* [[$inst getMaster] getName]]} continue
        set net [$clock getNet]
        dict incr sinks [$net getName]
        lappend registers [list $inst $net]
    }
    set main {}
    dict for {name count} $sinks {
        if {$count >= 0.1 * [llength $registers]} {
            lappend main $name
        }
    }
    puts "spares: flops join the main clock nets [join $main {, }]"
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set nearest ""
        set best 1e18
        foreach entry $registers {
            lassign $entry inst net
            if {[$net getName] ni $main} continue
            lassign [$inst getLocation] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $entry
            }
        }
        lassign $nearest inst net
        [$flop findITerm $::spare_clock_pin] connect $net
        puts "spares: [$flop getName] clocked with [$inst getName] on [$net getName],\
            [format %.1f [flow_microns $best]] um away"
    }
}

# Move a spare flop that the tree builder left alone on a leaf to the nearest leaf of its
# clock that clocks registers of the design and has room, and take out the leaf buffer that
# it leaves without a load. The spare check holds each spare flop to a clock net of the
# design, and a leaf of its own would be one more sink group for the tree to balance.
proc spare_join_leaves {} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} continue
        if {![string match *df* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm $::spare_clock_pin]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        lappend registers [list $inst [$clock getNet]]
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix*_flop_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    set moved 0
    foreach flop $flops {
        set pin [$flop findITerm $::spare_clock_pin]
        set net [$pin getNet]
        set design 0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq $::spare_clock_pin && [string match *df* [[$inst getMaster] getName]]
                && ![string match $::spare_prefix* [$inst getName]]} {
                set design 1
            }
        }
        if {$design} continue

        # Find the nearest register of the same clock whose leaf has room
        set clocks [lsort [lmap clock [get_property [get_pins [$flop getName]/$::spare_clock_pin] clocks] {get_name $clock}]]
        lassign [$flop getLocation] x y
        set nearest ""
        set best 1e18
        foreach entry $registers {
            lassign $entry inst leaf
            if {[spare_net_loads $leaf] >= $::cts_cluster_size} continue
            lassign [$inst getLocation] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance >= $best} continue
            set other [lsort [lmap clock [get_property [get_pins [$inst getName]/$::spare_clock_pin] clocks] {get_name $clock}]]
            if {$other ne $clocks} continue
            set best $distance
            set nearest $entry
        }
        if {$nearest eq ""} {
            error "no leaf with room for [$flop getName] on $clocks"
        }
        lassign $nearest inst leaf
        $pin disconnect
        $pin connect $leaf
        puts "spares: [$flop getName] moved from [$net getName] to [$leaf getName], beside [$inst getName],\
            [format %.1f [flow_microns $best]] um away"
        incr moved

        # Take out the leaf buffer that drives nothing now
        if {![spare_net_loads $net]} {
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                puts "spares: [$driver getName] drives nothing now and is taken out"
                foreach other [$driver getITerms] {
                    if {[$other getSigType] ni {POWER GROUND}} {
                        $other disconnect
                    }
                }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $net
        }
    }
    puts "spares: $moved flops moved to leaves of the design"
}

proc spare_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# Write the plan of this build: one line a cell
proc spare_write_plan {file plan created} {
    set channel [open $file w]
    puts $channel "# Spare cells of $::design: cell master x_um y_um orientation group kind tile"
    puts $channel "# Written by the spare stage of the flow (flow/spares.tcl) from the floorplan"
    foreach entry $plan cells $created {
        lassign $entry group kind x y lower upper tile
        foreach cell $cells {
            lassign $cell cell_kind inst
            set location [$inst getLocation]
            puts $channel [format "%s %s %.3f %.3f %s %d %s %s %s" [$inst getName] [[$inst getMaster] getName] \
                [flow_microns [lindex $location 0]] [flow_microns [lindex $location 1]] [$inst getOrient] \
                $group $cell_kind $kind [join [lmap value $tile {format %.1f $value}] ,]]
        }
    }
    close $channel
    puts "spares: wrote $file"
}

# Plan, make and record every group
proc spare_insert {regions dense_regions keep_outs} {
    set plan [spare_plan $regions $dense_regions $keep_outs]
    if {[llength $plan] != $::spare_groups} {
        error "the lattice gives [llength $plan] spare groups where the plan has $::spare_groups"
    }
    set created {}
    set area 0.0
    foreach entry $plan {
        lassign $entry group kind x y lower upper
        set cells [spare_make_group $group $x $y $lower $upper]
        lappend created $cells
        foreach cell $cells {
            set master [[lindex $cell 1] getMaster]
            set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
        }
    }
    set flops {}
    foreach cells $created {
        foreach cell $cells {
            if {[lindex $cell 0] eq "flop"} {
                lappend flops [lindex $cell 1]
            }
        }
    }
    spare_clock_flops $flops
    global_connect
    set count [tcl::mathop::+ {*}[lmap cells $created {llength $cells}]]
    puts "spares: [llength $plan] groups, $count cells, [format %.1f $area] um2"
    spare_write_plan $::build_dir/spares.txt $plan $created
    set report [open [flow_report_file spares.rpt] w]
    puts $report "groups [llength $plan]"
    puts $report "cells $count"
    puts $report "area_um2 [format %.1f $area]"
    close $report
    return $plan
}
