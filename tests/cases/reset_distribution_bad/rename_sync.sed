# Alignment synchronizer lost from the partition netlist
s/\\u_lane_reset\.u_align_sync\.u_\(first\|second\) /\\u_lane_reset.align_stage_\1 /
