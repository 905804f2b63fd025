# Level skew between the bank's registers and each partition's port registers

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Data ports of a partition on core_clk, whose registers face the bank's
set port_outputs {gmii_rxd gmii_rx_dv gmii_rx_er gmii_rx_ts gmii_tx_ce gmii_rx_ce csr_ack csr_rdata stat_event tx_word}
set port_inputs {gmii_txd gmii_tx_en gmii_tx_er gmii_tx_ts csr_req csr_write csr_addr csr_wdata tod}

flat_load level_skew func

# Return the early rising arrival of core_clk at a pin, or nothing
proc early_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp -line {^\(core_clk \^\) r ([-0-9.]+):} $text -> early]} {
        return $early
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Find each partition's port registers from its data pins
set lanes [lsort -unique [lmap pin [get_pins -quiet u_lane*/core_clk] {lindex [split [get_full_name $pin] /] 0}]]
if {[llength $lanes] != 4} {
    puts "level_skew: FAIL expected 4 partitions, found [llength $lanes]"
    exit 1
}
set port_registers [dict create]
foreach lane $lanes {
    set outputs {}
    foreach name $port_outputs {
        lappend outputs {*}[get_pins -quiet $lane/${name}*]
    }
    set registers [get_fanin -to $outputs -startpoints_only]
    set inputs {}
    foreach name $port_inputs {
        lappend inputs {*}[get_pins -quiet $lane/${name}*]
    }
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    }
    set names [lsort -unique [lsearch -all -inline [lmap pin $registers {get_full_name $pin}] $lane/*]]
    if {![llength $names]} {
        puts "level_skew: FAIL no port registers in $lane"
        exit 1
    }
    dict set port_registers $lane $names
}

# Compare the mean early arrivals at each corner
foreach corner {fast slow} {
    set bank {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_lane* $name] || [string match *u_macro* $name]} {
            continue
        }
        set arrival [early_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend bank $arrival
        }
    }
    set bank_mean [mean $bank]
    puts [format "level_skew: %s bank registers %d, mean %.3f ns" $corner [llength $bank] $bank_mean]
    dict for {lane names} $port_registers {
        set arrivals [lsearch -all -inline -not [lmap name $names {early_arrival [get_pins $name] $corner}] {}]
        set lane_mean [mean $arrivals]
        puts [format "level_skew: %s %s port registers %d, mean %.3f ns, %+.3f ns against the bank's" \
            $corner $lane [llength $arrivals] $lane_mean [expr {$lane_mean - $bank_mean}]]
    }
}
