# Lane partition constraints

source /opt/signoff/sdc.tcl

# Pick the mode
set pcs_mode func
if {[info exists ::env(SDC_MODE)]} {
    set pcs_mode $::env(SDC_MODE)
}
if {$pcs_mode ni {func shift layout}} {
    error "SDC_MODE must be func, shift or layout, not $pcs_mode"
}
set pcs_functional [expr {$pcs_mode in {func layout}}]
set pcs_scanning [expr {$pcs_mode in {shift layout}}]

# Functional clocks
if {$pcs_functional} {
    create_clock -name core_clk -period 8.0 [get_ports core_clk]
    set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

    create_clock -name lane_rx_clk -period 7.999 [get_ports lane_rx_clk]
    set_clock_uncertainty -setup 0.24 [get_clocks lane_rx_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks lane_rx_clk]
}

# Shift clock
if {$pcs_scanning} {
    create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}

# Test controls
if {$pcs_mode eq "func"} {
    # Hold the test controls low, so that every root mux passes its functional clock
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$pcs_mode eq "shift"} {
    # Hold the test controls high, so that both root muxes pass scan_clk and the chains shift
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}
if {$pcs_mode eq "layout"} {
    # The layout flow times both modes in one session with the test controls free, so that
    # shift paths get hold repair too. scan_clk meets the functional clocks only at the
    # root muxes, which select one of them, so the two sets never clock a path together.
    set root_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"]
    puts "pcs_lane.sdc: scan_clk and the functional clocks meet at [llength $root_muxes] root muxes"
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk lane_rx_clk}]
}

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load every port. Timing views of a level are written without the drivers,
# because the view would count the driving cell into every arc (SDC_VIEWS=1).
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

if {$pcs_functional} {
    set core_mean [at_mean_arrival core_clk]

    # West receive words, against the lane clock pin
    set rx_inputs [get_ports {rx_word[*]}]
    set_input_delay -clock lane_rx_clk -max 3.1 $rx_inputs
    set_input_delay -clock lane_rx_clk -min 0.5 $rx_inputs

    # West transmit words
    set tx_outputs [get_ports {tx_word[*]}]
    set_output_delay {*}$core_mean -max 3.25 $tx_outputs
    set_output_delay {*}$core_mean -min -0.35 $tx_outputs

    # East GMII and timestamps
    set gmii_inputs [get_ports {gmii_txd[*] gmii_tx_en[*] gmii_tx_er[*] gmii_tx_ts[*]}]
    set_input_delay {*}$core_mean -max 4.7 $gmii_inputs
    set_input_delay {*}$core_mean -min 0.0 $gmii_inputs
    set gmii_outputs [get_ports {gmii_rxd[*] gmii_rx_dv[*] gmii_rx_er[*] gmii_rx_ts[*] gmii_tx_ce[*] gmii_rx_ce[*]}]
    set_output_delay {*}$core_mean -max 4.7 $gmii_outputs
    set_output_delay {*}$core_mean -min 0.0 $gmii_outputs

    # East control from the bank's core registers
    set_input_delay {*}$core_mean -max 3.5 [get_ports core_rst_n]
    set_input_delay {*}$core_mean -min 0.2 [get_ports core_rst_n]
    set_input_delay {*}$core_mean -max 2.5 [get_ports {tod[*]}]
    set_input_delay {*}$core_mean -min 0.2 [get_ports {tod[*]}]

    # East register bus
    set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
    set_input_delay {*}$core_mean -max 4.0 $csr_inputs
    set_input_delay {*}$core_mean -min 0.2 $csr_inputs
    set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
    set_output_delay {*}$core_mean -max 4.0 $csr_outputs
    set_output_delay {*}$core_mean -min 0.0 $csr_outputs

    # East counter events
    set_output_delay {*}$core_mean -max 3.0 [get_ports {stat_event[*]}]
    set_output_delay {*}$core_mean -min 0.0 [get_ports {stat_event[*]}]

    # Lock status has no clock. Synchronizers on both clocks take it, so only a bound is
    # kept, to keep the delay to every first stage within part of a lane cycle.
    set_max_delay 3.0 -ignore_clock_latency -from [get_ports lane_lock]
    set_false_path -hold -from [get_ports lane_lock]

    # The lane and core clocks are asynchronous. Every path between them goes through a
    # synchronizer (Gray pointers, heartbeat, run bit, start-of-frame toggles, resets,
    # status and quasi-static configuration). Bound each one so that all bits of a Gray
    # word land within one cycle of either clock.
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_rx_clk] -to [get_clocks core_clk]
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_rx_clk]
    set_false_path -hold -from [get_clocks lane_rx_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rx_clk]
}

if {$pcs_mode eq "func"} {
    # Scan pins reach nothing until the flops are swapped for scan flops and stitched
    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
    set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]
    if {[llength $scan_flops] && [llength $scan_loads]} {
        # Scan pins carry no functional data. The tester holds scan_in and reads no scan_out
        # outside shift, so only a bound is kept on the chain ends.
        set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
        set_false_path -hold -from [get_ports {scan_in[*]}]
        set_max_delay 8.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
        set_false_path -hold -to [get_ports {scan_out[*]}]
    }
}

if {$pcs_scanning} {
    set scan_mean [at_mean_arrival scan_clk]

    # Scan chains
    set_input_delay {*}$scan_mean -max 8.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$scan_mean -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$scan_mean -max 8.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$scan_mean -min 0.0 [get_ports {scan_out[*]}]
}

if {$pcs_mode eq "shift"} {
    # Functional ports, which the tester holds during shift
    set held_inputs [get_ports -filter "direction == input" {rx_word[*] gmii_* core_rst_n lane_lock tod[*] csr_*}]
    set_input_delay {*}$scan_mean -max 8.0 $held_inputs
    set_input_delay {*}$scan_mean -min 0.0 $held_inputs
    set held_outputs [get_ports -filter "direction == output" {tx_word[*] gmii_* csr_* stat_event[*]}]
    set_output_delay {*}$scan_mean -max 8.0 $held_outputs
    set_output_delay {*}$scan_mean -min 0.0 $held_outputs
}

if {$pcs_mode eq "layout"} {
    # Test controls, which the tester changes only between shift and capture
    set_input_delay {*}$scan_mean -max 8.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$scan_mean -min 0.0 [get_ports {scan_en test_mode}]
}
