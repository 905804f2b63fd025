# Bank stage procedures

# Read the libraries of both corners, partition views included
proc bank_read_corners {} {
    define_corners {*}[dict keys $::corner_lib_files]
    foreach lef $::lef_files {
        read_lef $lef
    }
    dict for {corner libs} $::corner_lib_files {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Load a stage in the layout mode. Behind the clock tree the clocks are propagated, and
# the port budgets count from the mean arrival of each tree.
proc bank_load {stage {built 1}} {
    set_thread_count $::thread_count
    bank_read_corners
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $built
    flow_read_constraints $::layout_mode
    if {$built} {
        set_propagated_clock [all_clocks]
        bank_shift_ports
        bank_hold_margins
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Read each corner's parasitics of a stage
proc bank_read_spef {name} {
    foreach corner [dict keys $::corner_capacitance_scale] {
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
}

# Read the constraints again once the trees stand
proc bank_propagate {} {
    set ::clock_tree_built 1
    flow_read_constraints $::layout_mode
    set_propagated_clock [all_clocks]
    bank_shift_ports
    bank_hold_margins
}

# Ask the repairs for more hold at the counter banks, whose write data and address need
# about 0.9 ns of hold at the slow corner. The margin lives in the session only.
proc bank_hold_margins {} {
    set pins {}
    foreach inst [flow_macros $::counter_macro] {
        foreach pin $::counter_clock_pins {
            lappend pins [$inst getName]/$pin
        }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::counter_hold_margin}] [get_pins $pins]
    set ::hold_pin_margins [dict create $pins $::counter_hold_margin]
}

# Time the ports of the bank's own registers against scan_clk too, as the shift mode does
# while the tester holds them, with more hold on either side. The layout mode times them on
# the functional clocks only. The flat mean scan_clk arrival also takes in the partitions'
# registers, so flat timing counts these ports from an edge up to the trim tolerance away.
# An output's minimum delay is the hold that it gives away, so the outputs take the margin
# below zero; a margin above zero had relaxed their hold. The delays live in the session only.
proc bank_shift_ports {} {
    set scan_mean [at_mean_arrival scan_clk]
    set inputs [get_ports -filter "direction == input" $::shift_register_inputs]
    set_input_delay {*}$scan_mean -min [expr {-$::shift_hold_margin}] -add_delay $inputs
    set outputs [get_ports -filter "direction == output" $::shift_register_outputs]
    set_output_delay {*}$scan_mean -min [expr {-$::shift_hold_margin}] -add_delay $outputs

    # Time the east inputs into the partitions in shift too, with a margin. Flat shift hold
    # read 0.003 ns on them without one, because a trim cell on a partition's scan_clk branch
    # lands up to 0.05 ns off its target once routed, and with 0.02 ns the sign-off's
    # extraction read them 0.021 ns worse than the flow's (-0.007 ns into lane 0). A margin
    # of 0.05 ns padded about 300 feedthroughs while the partitions shifted 0.05 to 0.15 ns
    # before the bank's registers behind a late core tree.
    set inputs [get_ports -filter "direction == input" $::shift_partition_inputs]
    set_input_delay {*}$scan_mean -min [expr {-$::shift_partition_hold_margin}] -add_delay $inputs
}

# Read the figures that a partition's view session writes about its insertion
proc bank_insertion_figures {file} {
    set channel [open $file]
    set figures [regsub -all {\s+} [string trim [read $channel]] " "]
    close $channel
    return $figures
}

# Router options that go beyond OpenROAD's, kept with the tools
proc bank_hook {name args} {
    if {[info commands ::hook_$name] eq ""} {
        return {}
    }
    ::hook_$name {*}$args
}

set hooks [file join $root tools bank_hooks.tcl]
if {[file exists $hooks]} {
    source $hooks
}

# Write slack, hold and the recovery and removal checks at each corner
proc bank_report_timing {stage} {
    set summary [flow_report_file ${stage}_summary.rpt]
    set channel [open $summary w]
    puts $channel "design $::design"
    puts $channel "stage $stage"
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    puts $channel "cell_area_um2 [format %.1f [flow_cell_area]]"
    puts $channel "utilization_pct [format %.2f [expr {100.0 * [flow_cell_area] / [flow_placeable_area]}]]"
    foreach corner [dict keys $::corner_lib_files] {
        report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
            -digits 3 > [flow_report_file ${stage}_${corner}_setup.rpt]
        report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
            -digits 3 > [flow_report_file ${stage}_${corner}_hold.rpt]
        foreach {side name} {max setup min hold} {
            set wns [worst_slack -$side -corner $corner]
            set tns [total_negative_slack -$side -corner $corner]
            puts $channel "${name}_wns_${corner}_ns [format %.3f $wns]"
            puts $channel "${name}_tns_${corner}_ns [format %.3f $tns]"
            puts "timing: $stage $corner $name wns [format %.3f $wns] tns [format %.3f $tns]"
        }
    }
    report_clock_skew -digits 3 > [flow_report_file ${stage}_skew.rpt]
    report_clock_latency -digits 3 >> [flow_report_file ${stage}_skew.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [flow_report_file ${stage}_limits.rpt]
    close $channel
    puts "flow: timing of $stage in [file dirname $summary]"
}

# Extract the routed wires once and time each corner with its capacitance scaled by the
# spread of the rules. Write the database first, because extraction drops the router's patches.
proc bank_extract {name} {
    foreach {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    set spef $::build_dir/$name.spef
    write_spef $spef
    set channel [open $spef]
    set nominal [read $channel]
    close $channel
    dict for {corner scale} $::corner_capacitance_scale {
        set channel [open $::build_dir/${name}_$corner.spef w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
    puts "flow: wrote $spef and one file a corner"
}

# Give the wire estimates the spread and cut resistance that the routed extraction uses.
# The platform's layer values hold for every corner and take a tenth of each cut's
# resistance, so the slow corner read the bank's long core tree 0.18 ns early against its
# routed wires and the partitions' short branches only 0.05 to 0.09 ns early.
proc bank_corner_estimates {} {
    set channel [open $::rc_file]
    set lines [split [read $channel] \n]
    close $channel
    dict for {corner scale} $::corner_capacitance_scale {
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
                set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
            }
        }
        foreach {layer ohms} $::cut_resistance {
            if {$layer ne "Cont"} {
                set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
            }
        }
    }
}

# Check the routed wires against the rules and return the count of markers
proc bank_check_route {report} {
    detailed_route -check_only -output_drc $report
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "flow: $count routing violations in $report"
    return $count
}

# Put a buffer on every signal port that meets logic directly, and keep every port buffer.
# Timing-driven placement and the scan stitch each took a port buffer away.
proc bank_buffer_ports {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added 0
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
        set buffers {}
        set logic 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
                && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
                lappend buffers $inst
            } elseif {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
                set logic 1
            }
        }
        if {$logic} {
            set box [$bterm getBBox]
            set location [list [flow_microns [$box xMin]] [flow_microns [$box yMin]]]
            set loads {}
            if {[$bterm getIoType] eq "OUTPUT"} {
                set loads [list -load_pins [get_ports [$bterm getName]]]
            }
            set buffer [insert_buffer -buffer_cell $::port_buffer -net [$net getName] {*}$loads -location $location \
                -buffer_name port_buffer -net_name port_net]
            set buffers [list [$block findInst [get_full_name $buffer]]]
            incr added
        }
        foreach inst $buffers {
            set_dont_touch [get_cells [$inst getName]]
            incr kept
        }
    }
    puts "flow: $added port buffers added, $kept kept"
}

# Mean early rising arrival of a clock at the bank's own registers, at one corner
proc bank_register_mean {clock corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        if {[regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
            lappend arrivals $early
        }
    }
    if {![llength $arrivals]} {
        error "no register of the bank on $clock"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Early rising arrival of a clock at a pin, at one corner
proc bank_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
    if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
        error "no arrival of $clock at $pin"
    }
    return $early
}
