# Lane partition abstract and timing views

source [file join [file dirname [info script]] settings.tcl]
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
set lib_files [dict get $corner_lib_files $corner]

# The functional view is the partition's view. A shift view is written only for the
# scan_clk insertion that the functional view lacks, and a view of both clock sets with the
# test controls free only for the bank's clock tree stage.
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
    set view_mode $::env(VIEW_MODE)
}
set sdc_mode $view_mode

# Leave out the driving cells, which would count a slow-corner buffer into every arc
set ::env(SDC_VIEWS) 1

# Write the early and late insertion of a clock at every sink and at the port registers, the
# registers that launch to or capture from the data ports on that clock
proc lane_write_port_insertion {clock inputs outputs file} {
    set sinks [all_registers -clock_pins -clock $clock]
    set port_sinks [get_fanin -to [get_ports $outputs] -startpoints_only]
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        lappend port_sinks {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
    set port_names [lsort -unique [lmap pin $port_sinks {get_full_name $pin}]]
    set early_all {}
    set late_all {}
    set early_ports {}
    set late_ports {}
    foreach pin $sinks {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        with_output_to_variable text {report_arrival -digits 5 $pin}
        if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            continue
        }
        lappend early_all $early
        lappend late_all $late
        if {[get_full_name $pin] in $port_names} {
            lappend early_ports $early
            lappend late_ports $late
        }
    }
    if {![llength $early_ports]} {
        error "no port register of $clock"
    }
    set channel [open $file w]
    puts $channel "clock $clock"
    puts $channel "sinks [llength $early_all]"
    puts $channel "port_registers [llength $early_ports]"
    puts $channel "early_min [tcl::mathfunc::min {*}$early_all]"
    puts $channel "late_max [tcl::mathfunc::max {*}$late_all]"
    puts $channel "early_port_mean [expr {[tcl::mathop::+ {*}$early_ports] / [llength $early_ports]}]"
    puts $channel "late_port_mean [expr {[tcl::mathop::+ {*}$late_ports] / [llength $late_ports]}]"
    close $channel
    puts "flow: wrote $file"
}

# Data ports on core_clk, whose registers face the bank's
set core_data_inputs {gmii_txd[*] gmii_tx_en[*] gmii_tx_er[*] gmii_tx_ts[*] csr_req csr_write csr_addr[*] csr_wdata[*] tod[*]}
set core_data_outputs {gmii_rxd[*] gmii_rx_dv[*] gmii_rx_er[*] gmii_rx_ts[*] gmii_tx_ce[*] gmii_rx_ce[*] csr_ack csr_rdata[*] stat_event[*] tx_word[*]}

# Load the routed partition at one corner only, with the trees built
set clock_tree_built 1
flow_load final
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

file mkdir $views_dir
if {$view_mode eq "layout"} {
    set view $views_dir/${design}_tree_$corner.lib
    write_timing_model -library_name ${design}_tree_$corner $view
    puts "flow: wrote $view"
    lane_write_port_insertion core_clk $core_data_inputs $core_data_outputs $build_dir/views_port_insertion_$corner.txt
} elseif {$view_mode ne "func"} {
    set view $build_dir/views_${view_mode}_$corner.lib
    write_timing_model -library_name ${design}_${view_mode}_$corner $view
    puts "flow: wrote $view"
    lane_write_port_insertion scan_clk $core_data_inputs $core_data_outputs \
        $build_dir/views_port_insertion_${view_mode}_$corner.txt
} else {
    write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
    puts "flow: wrote $views_dir/${design}_$corner.lib"
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
        puts "flow: wrote $views_dir/$design.lef"
    }
}
