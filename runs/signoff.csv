name,figure,value
pcs_bank,bench_cycles,30501
pcs_bank,bench_port_bytes_per_cycle,1
pcs_bank,bench_qsgmii_stamp_offset_max,4.97
pcs_bank,bench_qsgmii_stamp_offset_min,4.01
pcs_bank,bench_rx_latency_max_cycles,22.49
pcs_bank,bench_rx_latency_min_cycles,20.51
pcs_bank,bench_tx_latency_cycles,5
pcs_bank,cell_area_um2,494758
pcs_bank,core_area_um2,5.41534e+06
pcs_bank,die_area_um2,5.45787e+06
pcs_bank,excepted_endpoints,306
pcs_bank,exceptions,17
pcs_bank,hold_slack_ns,0.098369
pcs_bank,max_delays_ns,18
pcs_bank,period_ns,8
pcs_bank,power_mw,238.893
pcs_bank,setup_slack_ns,0.609865
pcs_bank,synth_cells,19017
pcs_bank,timed_endpoints,25951
pcs_bank,wire_length_um,2.40636e+06
pcs_lane,bench_cycles,30501
pcs_lane,bench_port_bytes_per_cycle,1
pcs_lane,bench_qsgmii_stamp_offset_max,4.97
pcs_lane,bench_qsgmii_stamp_offset_min,4.01
pcs_lane,bench_rx_latency_max_cycles,22.49
pcs_lane,bench_rx_latency_min_cycles,20.51
pcs_lane,bench_tx_latency_cycles,5
pcs_lane,cell_area_um2,364850
pcs_lane,core_area_um2,978125
pcs_lane,die_area_um2,1.01299e+06
pcs_lane,excepted_endpoints,252
pcs_lane,exceptions,14
pcs_lane,hold_slack_ns,0.088225
pcs_lane,max_delays_ns,17
pcs_lane,period_ns,8
pcs_lane,power_mw,47.6234
pcs_lane,setup_slack_ns,0.240809
pcs_lane,synth_cells,15659
pcs_lane,timed_endpoints,20405
pcs_lane,wire_length_um,966611
