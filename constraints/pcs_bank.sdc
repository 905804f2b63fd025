# Bank constraints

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
set lanes {0 1 2 3}

# Functional clocks
if {$pcs_functional} {
    create_clock -name core_clk -period 8.0 [get_ports core_clk]
    set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

    foreach lane $lanes {
        create_clock -name lane${lane}_rx_clk -period 7.999 [get_ports lane${lane}_rx_clk]
        set_clock_uncertainty -setup 0.24 [get_clocks lane${lane}_rx_clk]
        set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_rx_clk]
    }

    create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
    set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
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
    # Hold the test controls high, so that every root mux passes scan_clk and the chains shift
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]

    # Hold the lane clocks low. They reach only the partitions, whose root muxes pass
    # scan_clk in shift, so the partitions' views must not wait for them.
    set_case_analysis 0 [get_ports {lane*_rx_clk}]
}
if {$pcs_mode eq "layout"} {
    # The layout flow times both modes in one session with the test controls free, so that
    # shift paths get hold repair too. scan_clk meets the functional clocks only at the
    # root muxes of the bank and the partitions, which select one of them, so the two sets
    # never clock a path together.
    set root_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"]
    puts "pcs_bank.sdc: scan_clk and the functional clocks meet at [llength $root_muxes] root muxes of the bank"
    set functional_clocks [get_clocks {core_clk lane*_rx_clk reg_clk}]
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group $functional_clocks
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

    # West receive words, against each lane clock pin
    foreach lane $lanes {
        set rx_inputs [get_ports lane${lane}_rx_word*]
        set_input_delay -clock lane${lane}_rx_clk -max 2.8 $rx_inputs
        set_input_delay -clock lane${lane}_rx_clk -min 0.8 $rx_inputs
    }

    # West transmit words
    set tx_outputs [get_ports {lane*_tx_word[*]}]
    set_output_delay {*}$core_mean -max 2.8 $tx_outputs
    set_output_delay {*}$core_mean -min -0.3 $tx_outputs

    # East GMII and timestamps
    set gmii_inputs [get_ports {gmii_txd[*] gmii_tx_en[*] gmii_tx_er[*] gmii_tx_ts[*]}]
    set_input_delay {*}$core_mean -max 4.0 $gmii_inputs
    set_input_delay {*}$core_mean -min 0.0 $gmii_inputs
    set gmii_outputs [get_ports {gmii_rxd[*] gmii_rx_dv[*] gmii_rx_er[*] gmii_rx_ts[*] gmii_tx_ce[*] gmii_rx_ce[*]}]
    set_output_delay {*}$core_mean -max 4.0 $gmii_outputs
    set_output_delay {*}$core_mean -min 0.0 $gmii_outputs

    # North time of day
    set_input_delay {*}$core_mean -max 3.6 [get_ports {tod[*]}]
    set_input_delay {*}$core_mean -min 0.0 [get_ports {tod[*]}]

    # North register port, against the reg_clk pin
    set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
    set_input_delay -clock reg_clk -max 9.0 $reg_inputs
    set_input_delay -clock reg_clk -min 0.0 $reg_inputs
    set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
    set_output_delay -clock reg_clk -max 9.0 $reg_outputs
    set_output_delay -clock reg_clk -min 0.0 $reg_outputs

    # Lock status has no clock. The partitions' synchronizers take it, so only a bound is
    # kept, to keep the delay from the north pins to every first stage within a lane cycle.
    set_max_delay 6.0 -ignore_clock_latency -from [get_ports {lane_lock[*]}]
    set_false_path -hold -from [get_ports {lane_lock[*]}]

    # Both resets assert asynchronously and reach only the first stages of their own
    # synchronizers. Bound them so that assertion reaches those flops within a cycle.
    set_max_delay 4.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

    # The register port crosses between reg_clk and core_clk by a four-phase handshake.
    # The request and busy levels pass synchronizers, and the address and data words are
    # held stable around them. Bound every path to one core_clk cycle.
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

if {$pcs_mode eq "func"} {
    # Scan pins carry no functional data. The tester holds scan_in and reads no scan_out
    # outside shift, so only a bound is kept on the chain ends.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 8.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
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
    set held_inputs [get_ports -filter "direction == input" {lane*_rx_word[*] gmii_* core_rst_n reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] tod[*] lane_lock[*]}]
    set_input_delay {*}$scan_mean -max 8.0 $held_inputs
    set_input_delay {*}$scan_mean -min 0.0 $held_inputs
    set held_outputs [get_ports -filter "direction == output" {lane*_tx_word[*] gmii_* reg_ack reg_rdata[*]}]
    set_output_delay {*}$scan_mean -max 8.0 $held_outputs
    set_output_delay {*}$scan_mean -min 0.0 $held_outputs
}

if {$pcs_mode eq "layout"} {
    # Test controls, which the tester changes only between shift and capture
    set_input_delay {*}$scan_mean -max 8.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$scan_mean -min 0.0 [get_ports {scan_en test_mode}]
}
