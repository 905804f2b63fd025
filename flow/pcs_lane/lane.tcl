# Lane partition stage procedures

# Read the libraries of the slow and fast corners
proc lane_read_corners {} {
    define_corners {*}$::repair_corners
    foreach lef $::lef_files {
        read_lef $lef
    }
    foreach corner $::repair_corners {
        foreach lib [dict get $::corner_lib_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Load a stage at both corners in the layout mode. Behind the clock tree the constraints
# are read with the tree built, so that port budgets count from the mean arrival.
proc lane_load {stage {tree_built 1}} {
    set_thread_count $::thread_count
    lane_read_corners
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    flow_read_constraints $::layout_mode
    if {$tree_built} {
        set_propagated_clock [all_clocks]
        lane_hold_margins
    }
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Read the constraints again once the trees stand
proc lane_propagate {} {
    set ::clock_tree_built 1
    flow_read_constraints $::layout_mode
    set_propagated_clock [all_clocks]
    lane_hold_margins
}

# Give the buffer SRAMs' clock pins their own session hold margin, which flow_repair_hold
# adds to its own, and time the functional inputs against scan_clk in the session.
proc lane_hold_margins {} {
    set pins {}
    foreach inst [flow_macros $::buffer_macro] {
        foreach pin $::macro_clock_pins {
            lappend pins [$inst getName]/$pin
        }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::macro_hold_margin}] [get_pins $pins]
    set ::hold_pin_margins [dict create $pins $::macro_hold_margin]

    # Time the functional inputs against scan_clk too, as the shift mode does while the
    # tester holds them. The layout mode times them on the functional clocks only, which
    # left their hold in shift unrepaired.
    set reference [lane_reference_at scan_clk fast]
    set held [get_ports -filter "direction == input" $::shift_held_inputs]
    set_input_delay {*}$reference -min 0.0 -add_delay $held

    # Hold the chain inputs to more hold. Flat timing counts them from the mean of the whole
    # chip through the bank's scan tree, without reconvergence credit, and read a chain head
    # 0.044 ns worse at the fast corner than the partition alone does.
    set_input_delay {*}$reference -min [expr {-$::scan_in_hold_margin}] -add_delay [get_ports {scan_in[*]}]
}

# Return the clock and reference pin of a port budget that counts from the register nearest
# the mean early arrival of the clock at one corner. The sign-off loads one corner and counts
# from the register nearest that corner's mean; the budgets of the constraints count from
# one register for both corners together. In the layout mode the late arrival of scan_clk
# also runs from the free test_mode input through the root muxes (about 9.4 ns), so the
# register that they pick for scan_clk was not the one that the sign-off counts from at the
# fast corner, where shift hold binds.
proc lane_reference_at {clock corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        if {[regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
            lappend arrivals [list $pin $early]
        }
    }
    if {![llength $arrivals]} {
        return [list -clock $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 1}]] / [llength $arrivals]}]
    set nearest [lindex $arrivals 0]
    foreach arrival $arrivals {
        if {abs([lindex $arrival 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
            set nearest $arrival
        }
    }
    return [list -clock $clock -reference_pin [lindex $nearest 0]]
}

# Write slack at each corner, the limits and the clock latency and skew
proc lane_report_timing {stage} {
    set summary [flow_report_file ${stage}_summary.rpt]
    set channel [open $summary w]
    puts $channel "design $::design"
    puts $channel "stage $stage"
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    puts $channel "cell_area_um2 [format %.1f [flow_cell_area]]"
    puts $channel "placeable_area_um2 [format %.1f [flow_placeable_area]]"
    puts $channel "utilization_pct [format %.2f [expr {100.0 * [flow_cell_area] / [flow_placeable_area]}]]"
    foreach corner $::repair_corners {
        report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
            -digits 3 > [flow_report_file ${stage}_${corner}_setup.rpt]
        report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} \
            -digits 3 > [flow_report_file ${stage}_${corner}_hold.rpt]
        foreach {side name} {max setup min hold} {
            set wns [worst_slack -$side -corner $corner]
            set tns [total_negative_slack -$side -corner $corner]
            puts $channel "${name}_wns_${corner}_ns [format %.3f $wns]"
            puts $channel "${name}_tns_${corner}_ns [format %.3f $tns]"
            puts "timing: $stage $corner $name wns [format %.3f $wns] tns [format %.3f $tns]"
        }
        report_clock_latency -corner $corner -digits 3 > [flow_report_file ${stage}_${corner}_latency.rpt]
        report_clock_skew -corner $corner -digits 3 >> [flow_report_file ${stage}_${corner}_latency.rpt]
    }
    report_check_types -recovery -removal -clock_gating_setup -clock_gating_hold -digits 3 \
        > [flow_report_file ${stage}_async.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
        > [flow_report_file ${stage}_limits.rpt]
    close $channel
    puts "flow: timing of $stage in [file dirname $summary]"
}
