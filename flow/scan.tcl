# Scan swap and stitch procedures

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replace each flop by its scan twin, keeping name, nets and place
proc scan_swap {} {
    set block [ord::get_db_block]
    set enable_net [scan_port_net $::scan_enable]
    set count 0
    set complement 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master_name]} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        lassign [dict get $::scan_twins $master_name] plain_twin complement_twin
        set twin $plain_twin
        if {[dict exists $connections Q_N]} {
            set twin $complement_twin
            incr complement
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net

        # Loop each flop on itself until the stitch, so that no scan input floats
        set q_net [[$scan_inst findITerm Q] getNet]
        if {$q_net eq "NULL"} {
            set q_net [odb::dbNet_create $block ${name}_scan_loop]
            [$scan_inst findITerm Q] connect $q_net
        }
        [$scan_inst findITerm SCD] connect $q_net
        if {$status ne "NONE"} {
            $scan_inst setLocation {*}$location
            $scan_inst setOrient $orient
            $scan_inst setPlacementStatus $status
        }
        incr count
    }
    if {!$count} {
        error "no flop to swap"
    }
    puts "scan: swapped $count flops, $complement of them with Q_N in use"
    return $count
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops as a loop from the east edge: west through the upper half, back east through
# the lower half, up and down columns in turn
proc scan_order {flops} {
    set column [flow_dbu $::scan_column_width]
    set placed [lmap inst $flops { list $inst {*}[scan_center $inst] }]
    set ys [lsort -integer [lmap item $placed { lindex $item 2 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set upper {}
    set lower {}
    foreach item $placed {
        lassign $item inst x y
        if {$y >= $middle} {
            dict lappend upper [expr {-($x / $column)}] [list $inst $y]
        } else {
            dict lappend lower [expr {$x / $column}] [list $inst $y]
        }
    }
    set order {}
    set direction -decreasing
    foreach half [list $upper $lower] {
        foreach key [lsort -integer [dict keys $half]] {
            set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
            foreach item [lsort -integer $direction -index 1 [dict get $half $key]] {
                lappend order [lindex $item 0]
            }
        }
    }
    return $order
}

proc scan_is_first_stage {inst clock_of} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        if {[dict exists $clock_of $driver] && [dict get $clock_of $driver] ne [dict get $clock_of [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Drop the cells that drove a net before a port took it over
proc scan_remove_drivers {net} {
    set block [ord::get_db_block]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set feeding {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend feeding [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach feed $feeding {
            if {[llength [$feed getBTerms]]} continue
            set loads 0
            foreach load [$feed getITerms] {
                incr loads [$load isInputSignal]
            }
            if {!$loads} {
                scan_remove_drivers $feed
                odb::dbNet_destroy $feed
            }
        }
    }
}

# Stitch the chains by place, each on one clock
proc scan_stitch {} {
    set block [ord::get_db_block]
    set scan_masters [concat {*}[dict values $::scan_twins]]
    set clock_of {}
    foreach clock [lsort -unique [dict values $::scan_chains]] {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} {
                error "no instance [get_full_name $cell] in the database"
            }
            if {[[$inst getMaster] getName] ni $scan_masters} continue
            set name [$inst getName]
            if {[dict exists $clock_of $name]} {
                error "$name is on both [dict get $clock_of $name] and $clock"
            }
            dict set clock_of $name $clock
        }
    }
    set loose {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $clock_of [$inst getName]]} {
            lappend loose [$inst getName]
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] scan flops are on no chained clock, such as [lrange $loose 0 4]"
    }

    set report [open [flow_report_file scan_chains.rpt] w]
    foreach clock [lsort -unique [dict values $::scan_chains]] {
        set chains {}
        foreach {index chain_clock} $::scan_chains {
            if {$chain_clock eq $clock} {
                lappend chains $index
            }
        }

        # Split the clock's flops into chains from north to south
        set placed {}
        foreach {name flop_clock} $clock_of {
            if {$flop_clock eq $clock} {
                set inst [$block findInst $name]
                lappend placed [list $inst [lindex [scan_center $inst] 1]]
            }
        }
        set flops [lmap item [lsort -integer -decreasing -index 1 $placed] { lindex $item 0 }]
        set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
        foreach index $chains {
            set members [lrange $flops 0 [expr {$per_chain - 1}]]
            set flops [lrange $flops $per_chain end]
            set order [scan_order $members]

            # Keep a synchronizer's first stage off the end of the chain
            set last [expr {[llength $order] - 1}]
            while {$last >= 0 && [scan_is_first_stage [lindex $order $last] $clock_of]} {
                incr last -1
            }
            if {$last < 0} {
                error "chain $index has only synchronizer first stages"
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

            set net [scan_port_net $::scan_in_port\[$index\]]
            set position 0
            foreach inst $order {
                set scan_data [$inst findITerm SCD]
                $scan_data disconnect
                $scan_data connect $net
                set q [$inst findITerm Q]
                set net [$q getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block scan_chain_${index}_$position]
                    $q connect $net
                }
                incr position
            }

            # Hand the last flop's output to the scan output port
            set out [$block findBTerm $::scan_out_port\[$index\]]
            set old [$out getNet]
            $out disconnect
            if {$old ne "NULL"} {
                scan_remove_drivers $old
                if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                    odb::dbNet_destroy $old
                }
            }
            $out connect $net
            puts $report "chain $index clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
            foreach inst $order {
                puts $report "  [$inst getName]"
            }
            puts "scan: chain $index on $clock with [llength $order] flops"
        }
    }
    close $report
}
