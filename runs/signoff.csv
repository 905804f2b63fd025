name,figure,value
pcs_bank,bench_cycles,26916
pcs_bank,bench_port_bytes_per_cycle,1
pcs_bank,bench_qsgmii_stamp_offset_max,4.98
pcs_bank,bench_qsgmii_stamp_offset_min,4.02
pcs_bank,bench_resume_max_cycles,1527
pcs_bank,bench_rx_latency_max_cycles,23.61
pcs_bank,bench_rx_latency_min_cycles,22.51
pcs_bank,bench_slip_autoneg_cycles,538
pcs_bank,bench_slip_foreign_frames,61
pcs_bank,bench_slip_resync_max_cycles,1762
pcs_bank,bench_stop_flag_max_cycles,14
pcs_bank,bench_tx_latency_cycles,5
pcs_bank,cell_area_um2,487760
pcs_bank,core_area_um2,5.38941e+06
pcs_bank,die_area_um2,5.43187e+06
pcs_bank,excepted_endpoints,304
pcs_bank,exceptions,17
pcs_bank,hold_slack_ns,0.084871
pcs_bank,max_delays_ns,18
pcs_bank,period_ns,8
pcs_bank,power_mw,209.823
pcs_bank,setup_slack_ns,0.657171
pcs_bank,synth_cells,19032
pcs_bank,timed_endpoints,25960
pcs_bank,wire_length_um,2.35106e+06
pcs_bank_eco,bench_cycles,26916
pcs_bank_eco,bench_port_bytes_per_cycle,1
pcs_bank_eco,bench_qsgmii_stamp_offset_max,4.98
pcs_bank_eco,bench_qsgmii_stamp_offset_min,4.02
pcs_bank_eco,bench_resume_max_cycles,1570
pcs_bank_eco,bench_rx_latency_max_cycles,21.61
pcs_bank_eco,bench_rx_latency_min_cycles,20.51
pcs_bank_eco,bench_slip_autoneg_cycles,536
pcs_bank_eco,bench_slip_foreign_frames,98
pcs_bank_eco,bench_slip_resync_max_cycles,1527
pcs_bank_eco,bench_stop_flag_max_cycles,14
pcs_bank_eco,bench_tx_latency_cycles,5
pcs_bank_eco,cell_area_um2,483307
pcs_bank_eco,core_area_um2,5.38653e+06
pcs_bank_eco,die_area_um2,5.42898e+06
pcs_bank_eco,excepted_endpoints,304
pcs_bank_eco,exceptions,17
pcs_bank_eco,hold_slack_ns,0.107125
pcs_bank_eco,max_delays_ns,18
pcs_bank_eco,period_ns,8
pcs_bank_eco,power_mw,205.708
pcs_bank_eco,setup_slack_ns,1.15335
pcs_bank_eco,synth_cells,19032
pcs_bank_eco,timed_endpoints,25960
pcs_bank_eco,wire_length_um,2.30372e+06
pcs_lane,bench_cycles,26916
pcs_lane,bench_port_bytes_per_cycle,1
pcs_lane,bench_qsgmii_stamp_offset_max,4.98
pcs_lane,bench_qsgmii_stamp_offset_min,4.02
pcs_lane,bench_resume_max_cycles,1527
pcs_lane,bench_rx_latency_max_cycles,23.61
pcs_lane,bench_rx_latency_min_cycles,22.51
pcs_lane,bench_slip_autoneg_cycles,538
pcs_lane,bench_slip_foreign_frames,61
pcs_lane,bench_slip_resync_max_cycles,1762
pcs_lane,bench_stop_flag_max_cycles,14
pcs_lane,bench_tx_latency_cycles,5
pcs_lane,cell_area_um2,367423
pcs_lane,core_area_um2,978125
pcs_lane,die_area_um2,1.01299e+06
pcs_lane,excepted_endpoints,264
pcs_lane,exceptions,14
pcs_lane,hold_slack_ns,0.03028
pcs_lane,max_delays_ns,17
pcs_lane,period_ns,8
pcs_lane,power_mw,42.1782
pcs_lane,setup_slack_ns,0.156034
pcs_lane,synth_cells,15356
pcs_lane,timed_endpoints,21196
pcs_lane,wire_length_um,927648
pcs_lane_eco,bench_cycles,26916
pcs_lane_eco,bench_port_bytes_per_cycle,1
pcs_lane_eco,bench_qsgmii_stamp_offset_max,4.98
pcs_lane_eco,bench_qsgmii_stamp_offset_min,4.02
pcs_lane_eco,bench_resume_max_cycles,1570
pcs_lane_eco,bench_rx_latency_max_cycles,21.61
pcs_lane_eco,bench_rx_latency_min_cycles,20.51
pcs_lane_eco,bench_slip_autoneg_cycles,536
pcs_lane_eco,bench_slip_foreign_frames,98
pcs_lane_eco,bench_slip_resync_max_cycles,1527
pcs_lane_eco,bench_stop_flag_max_cycles,14
pcs_lane_eco,bench_tx_latency_cycles,5
pcs_lane_eco,cell_area_um2,367708
pcs_lane_eco,core_area_um2,978125
pcs_lane_eco,die_area_um2,1.01299e+06
pcs_lane_eco,excepted_endpoints,252
pcs_lane_eco,exceptions,14
pcs_lane_eco,hold_slack_ns,0.066291
pcs_lane_eco,max_delays_ns,17
pcs_lane_eco,period_ns,8
pcs_lane_eco,power_mw,41.3745
pcs_lane_eco,setup_slack_ns,0.180205
pcs_lane_eco,synth_cells,15370
pcs_lane_eco,timed_endpoints,20561
pcs_lane_eco,wire_length_um,977269
