Runs
====

Each row is a layout run that decided something. Setup is the worst setup or
recovery slack at the slow corner and hold the worst hold or removal slack
over both corners, in ns, from the sign-off where the run had one and from the
flow's own extraction otherwise. TNS was 0 ns in every routed run. Overflow
counts global-routing tracks over capacity, DRC the sign-off's markers, and
area the standard-cell area after routing. The records give the failing paths
or report lines, the cause and the fix: ``pcs_lane_route.rst`` for the
partition, ``pcs_bank_route.rst`` for the bank, ``scan_balance.rst`` for the
runs S1 to S10 that froze the bank's outline and balanced ``scan_clk``,
``final.rst`` for the final build, ``eco_line_slip.rst`` for the runs E1
to E4 of the line slip ECO on the release's partition, and ``power.rst`` for
the runs W0 to W5 of release 1.2, whose figures are lane / bank, and ``hold_repair.rst``
for the bank trials T1 to T12 of release 1.2.1, whose figures are the flow's own after the
finish, and ``spares.rst`` for the trials SP1 to SP5 of release 1.3's spare cells, whose
figures are the flow's own after the finish where no sign-off is named, ``metal_eco.rst`` for the attempts M1 to M4 of release 1.3.1's
metal-only fix on release 1.3's routed partition, and ``release_1_4.rst`` for the
layouts L1 to L8 of release 1.4, whose figures are the flow's own after the finish
and whose Hold column also gives the flat shift hold, on the sign-off's parasitics
where the row says so, ``release_1_5.rst`` for the layouts L13 to L16 of release 1.5, and ``release_1_6.rst`` for the
layouts L17 to L36 of release 1.6, and ``release_1_7.rst`` for the layouts L37 to L46 of release 1.7, whose figures are the flow's own after the finish where no sign-off is named. The S runs give the flow's own figures
after the finish, and the flat shift hold in the Hold column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Stage reached
     - Setup
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - both
     - first full-size placement
     - detailed placement
     - +1.256 / +1.416
     - not repaired
     - not routed
     - not run
     - 262,188 / 325,476 synthesized
   * - L1
     - lane
     - first route, kit's technology LEF
     - GDS; sign-off read no layout
     - not timed
     - not timed
     - 0
     - not run
     - 347,532
   * - L2
     - lane
     - platform technology LEF
     - whole sign-off, layout and timing pass
     - 0.266
     - 0.039
     - 0
     - 0
     - 347,532
   * - L3
     - lane
     - portable flow, GDS merged in KLayout
     - whole sign-off, layout and timing pass
     - 0.238
     - 0.031
     - 0
     - 0
     - 349,555
   * - L4
     - lane
     - new netlist, port buffers kept
     - whole sign-off; fails on the bench alone
     - 0.324
     - 0.003
     - 0
     - 0
     - 359,367
   * - L7
     - lane
     - shift hold repaired against held inputs
     - partial sign-off, layout and timing pass
     - 0.352
     - 0.087
     - 0
     - not run
     - 359,086
   * - B1
     - bank
     - placement as first committed
     - global route failed
     - 0.24
     - 0.10
     - 11,668
     - not routed
     -
   * - B2
     - bank
     - margins over partitions kept free, north pins above the strip
     - global route
     - 1.13
     - 0.10
     - 309
     - not routed
     -
   * - B4
     - bank
     - counter bank keep-out to the east edge, 22% growth allowance
     - final
     - 0.70
     - 0.02
     - 0
     - not run
     -
   * - B10
     - bank
     - port buffers kept; whole sign-off
     - whole sign-off, DRC not finished
     - 1.305
     - 0.103
     - 0
     - not finished
     -
   * - B11
     - bank
     - via resistance of the technology LEF in extraction
     - partial sign-off, slack and electrical pass
     - 0.670
     - 0.110
     - 0
     - not run
     -
   * - F
     - lane
     - final build, 12% allowance
     - whole sign-off, OPEN on the mutant bar
     - 0.241
     - 0.088
     - 0
     - 0
     - 364,850
   * - F
     - bank
     - final build
     - whole sign-off, OPEN on the mutant bar and levels
     - 0.610
     - 0.098
     - 0
     - 0
     - 494,758
   * - S1
     - bank
     - views of both clock sets, one tree
     - GDS; early sign-off fails
     - flow only
     - flat shift +0.017
     - 0
     - not run
     - 504,287
   * - S3
     - bank
     - functional views with scan_clk insertion
     - GDS
     - flow only
     - flat scan_clk skew 1.946
     - 0
     - not run
     - 491,004
   * - S4
     - bank
     - tree stage with views of both clock sets
     - GDS
     - flow only
     - flat shift +0.046
     - 0
     - not run
     - 489,708
   * - S5
     - both
     - ECO stages, routed hold margin 0.05 ns
     - GDS
     - 0.933
     - 0.094
     - 0
     - not run
     - 496,997
   * - S10
     - both
     - scan_clk trim in the ECO, bank ports timed in shift (83fe0aa)
     - GDS; partition sign-off without the bench groups
     - 0.551
     - flat shift +0.035
     - 0
     - partition 0
     - 493,989
   * - E1
     - lane
     - line slip ECO, slip rule on the eighth comma (withdrawn after review)
     - GDS
     - flow only, 0.075
     - 0.248
     - 0
     - not run
     - 365,847 (52.12%)
   * - E2
     - lane
     - reviewed patch: slip rule while slots disagree, resync on a wrong-parity comma
     - GDS
     - flow only, -0.633
     - 0.248
     - 0
     - not run
     - about 370,170 (52.74%)
   * - E3
     - lane
     - fires counted a word late; new logic sized at a margin of 0.1 ns
     - GDS
     - flow only, 0.131
     - 0.249
     - 0
     - not run
     - about 368,770 (52.54%, fails the utilization check)
   * - E4
     - lane
     - sized at a margin of 0, ports untouched, leaves split by buffers
     - whole sign-off (release 1.1)
     - 0.225
     - 0.086
     - 0
     - 0
     - 368,069 (52.44%)
   * - W0
     - both
     - release 1.1 folded into the sources, implemented afresh (baseline of release 1.2)
     - sign-off of timing, layout and power at both levels
     - 0.350 / 1.093
     - 0.083 / 0.090
     - 0
     - not run
     - 363,880 (51.8%) / 481,721 (53.0%)
   * - W1
     - both
     - 18 gates a partition; bank accumulators gated by counter index (60 gates) and register port (3)
     - GDS
     - flow only, 0.078 / 0.109
     - 0.088 / 0.083
     - 0
     - not run
     - 367,902 (52.4%) / 519,704 (56.2% with the die 3.84 um wider)
   * - W2
     - bank
     - accumulators gated by port and class (48 gates), outlines held at release 1.1's
     - GDS
     - flow only, 0.505
     - 0.043
     - 0
     - not run
     - 530,347 (58.4%)
   * - W3
     - bank
     - each accumulator of eight registers or fewer gated on its own (352 gates)
     - GDS, power
     - flow only, 1.053
     - 0.057
     - 0
     - not run
     - 532,156 (58.6%)
   * - W4
     - bank
     - no bank gate; counter write-back skip kept
     - GDS, project checks
     - flow only, 0.977
     - 0.091
     - 0
     - not run
     - 497,859 (54.8%)
   * - W5
     - both
     - release 1.2: W4 with the partition's pins placed from release 1.1's LEF
     - whole sign-off (release build of commit c02d4b5)
     - 0.191 / 1.150
     - 0.085 / 0.091
     - 0
     - 0
     - 368,955 (52.6%) / 500,167 (55.1%)
   * - T1
     - bank
     - release 1.2.1: tree view at the partition's port registers, release 1.2's outline
     - ECO
     - 0.880
     - 0.087
     - 0
     - 0 (flow)
     - 481,152 (53.0%)
   * - T5
     - bank
     - T1 on an outline 5.76 um narrower, pins from release 1.2's table
     - final
     - 0.927
     - 0.089
     - 0
     - 0 (flow)
     - 482,469 (54.3%)
   * - T6
     - both
     - first clean build of release 1.2.1 (commit b3808b4), partition without the stamps' hold multiplexers
     - partition sign-off PASS; bank not signed off
     - 1.183 (bank)
     - 0.040 (bank)
     - 0
     - 0 (flow)
     - 365,883 (52.1%) / 485,127 (54.6%)
   * - T9
     - bank
     - T6 with the partitions' core_clk pins trimmed and a hold margin of 0.05 ns (0.1 ns at the counter banks)
     - final
     - 0.943
     - 0.031
     - 0
     - 0 (flow)
     - 483,458 (54.4%)
   * - R1.2.1a
     - both
     - first release build of release 1.2.1: T9's flow on a clean build of commit 32b97de; superseded, its trim left two lanes late
     - whole sign-off with ``--release``
     - 0.173 / 0.991
     - 0.095 / 0.085
     - 0
     - 0
     - 365,883 (52.1%) / 483,458 (54.4%)
   * - R1.2.1
     - both
     - release 1.2.1: T10's flow (no trim) on a clean build of commit a60491b
     - whole sign-off with ``--release`` (release build of commit a60491b)
     - 0.173 / 1.249
     - 0.095 / 0.100
     - 0
     - 0
     - 365,883 (52.1%) / 483,441 (54.4%)
   * - SP1
     - lane
     - spare groups, the spare flops' clock pins left open (d9f6c6c's stage before its fix)
     - partition sign-off in part: structure and constrained fail on the spare flops
     - 0.064
     - 0.068
     - 0
     - not run
     - 373,148 (53.2%)
   * - SP2
     - lane
     - spare flops on the clock net of their nearest register
     - final
     - 0.226
     - 0.071
     - 0
     - 0 (flow)
     - 369,419 (52.6%)
   * - SP3
     - both
     - partition: SRAM pins' extra hold margin 0, routed hold margin 0.02 ns
     - final
     - 0.163 / 1.235
     - 0.049 / 0.066
     - 0
     - 0 (flow)
     - 367,510 (52.4%) / 497,557 (55.3%)
   * - SP4
     - both
     - every hold repair just below zero, its margin as session uncertainty (commit d9f6c6c)
     - partition: whole sign-off, SIGNOFF PASS; bank: final
     - 0.180 / 0.690
     - 0.066 / 0.054
     - 0
     - 0 (partition sign-off) / 0 (flow)
     - 367,708 (52.4%) / 488,458 (54.3%)
   * - SP5
     - bank
     - SP4 with the bank's logic moved out of the west margin before legalizing (commit 4d4b6b8)
     - final
     - 1.178
     - 0.038
     - 0
     - 0 (flow)
     - 483,307 (53.7%)
   * - M1
     - lane
     - metal-only fix from 18 spares of three groups, tie nets that lost every load deleted
     - metal_eco and finish; frozen check
     - 0.150 (flow)
     - 0.064 (flow)
     - 0
     - 0 (router)
     - 367,708 (52.4%)
   * - M2
     - lane
     - M1 with every tie net kept
     - sign-off frozen and electrical: fan-out 9 on three state registers
     - 0.150 (flow)
     - 0.064 (flow)
     - 0
     - 0 (router)
     - 367,708 (52.4%)
   * - M3
     - lane
     - M2 with the full registers' terms taken from released gates
     - sign-off of layout, timing and decks: all pass
     - 0.180
     - 0.066
     - 0
     - 0 (sign-off)
     - 367,708 (52.4%)
   * - M4
     - both
     - after review: a slot that loses sync counts, 21 spares of four groups (release 1.3.1, build of b0c8f71)
     - whole sign-off of both levels, SIGNOFF PASS
     - 0.180 / 1.153
     - 0.066 / 0.107
     - 0
     - 0 (sign-off)
     - 367,708 (52.4%) / 483,307 (53.7%)
   * - L1
     - both
     - release 1.3.1's flow on the folded sources (before release 1.4's changes)
     - finish; flat shift hold fails, utilization out of band at both levels
     - 0.227 / 0.824
     - 0.069 / 0.038; flat shift -0.081
     - 0
     - 0 (router)
     - 368,512 (52.50%) / 481,456 (53.48%)
   * - L2
     - both
     - hold margins by stage, shift reference at the fast corner, 0.05 ns shift margin on the east inputs, scan trim aimed from the bank's own timing (folded RTL)
     - finish; sign-off slack and electrical pass; level skew -0.155 ns at the slow corner
     - 0.256 / 1.304
     - 0.044 / 0.046; flat shift 0.019
     - 0
     - 0 (router)
     - (52.18%) / (53.84%)
   * - L3
     - both
     - release 1.4's RTL; bank tree balanced on estimates with the routed corner spread; no east margin; bank outline one site narrower
     - finish; flat shift hold fails (a weak trim cell landed 0.05 ns late); outline not release 1.3's
     - 0.054 / 0.798
     - 0.020 / 0.020; flat shift -0.016
     - 1 (bank)
     - 0 (router)
     - (52.41%) / (54.04%)
   * - L4
     - bank
     - L3 at release 1.3's outline, 0.02 ns shift margin on the east inputs, no buf_1 in the trim
     - finish; flat shift hold fails, bank utilization under the band
     - 0.823 (flat)
     - flat shift -0.006
     - 0
     - 0 (router)
     - 480,798 (53.41%)
   * - L5
     - bank
     - L4 with the trim judged at the fast corner, aimed at 0 and -0.01 ns
     - finish; no trim cell chosen; flat shift hold fails as L4
     - 0.823 (flat)
     - flat shift -0.006
     - 0
     - 0 (router)
     - (53.41%)
   * - L6
     - bank
     - L5 aimed at -0.03 ns (partitions after the bank's timing of them)
     - finish; every check but the bank's utilization passes
     - 0.823 (flat)
     - flat shift 0.028
     - 0
     - 0 (router)
     - (53.42%)
   * - L7
     - both
     - L6 with the east inputs' shift margin from global route on (release build of 78d7d66)
     - whole sign-off, SIGNOFF PASS at both levels; flat shift hold on the sign-off's parasitics -0.007 ns (four east inputs into lane 0), bank utilization under the band
     - 0.054 / 1.198
     - 0.020 / 0.017; flat shift 0.014
     - 0
     - 0 (router)
     - 367,833 (52.41%) / 480,740 (53.40%)
   * - L8
     - bank
     - L7 with 0.04 ns of shift margin on the east inputs (release 1.4's layout)
     - finish; flat timing on the sign-off's parasitics passes, bank utilization under the band
     - 0.853 (flat)
     - flat shift 0.018 (sign-off's parasitics)
     - 0
     - 0 (router)
     - (53.47%)
   * - L9
     - both
     - L8 from a clean clone of commit 1605761
     - whole sign-off, SIGNOFF PASS at both levels; flat timing passes on the sign-off's parasitics; the four-state run of ``line_slip`` fails on a testbench fault, bank utilization under the band
     - 0.075 / 1.214; flat 0.853
     - 0.049 / 0.086; flat func 0.030, flat shift 0.018
     - 0
     - 0 (sign-off)
     - 367,833 (52.41%) / 481,360 (53.47%)
   * - L10
     - both
     - L9 with the slot map fix X7 (commit 781ecde)
     - whole sign-off stopped after the partition: ``goals`` failed on workload power, 44.05 mW against 43.4, because the tree builder kept to buffers alone (412 buf_8); the bank laid out with 347 hold buffers
     - -
     - -
     - 0
     - 0 (router)
     - -
   * - L11
     - both
     - L10 with the kit's buffers and inverters listed for the partition's tree
     - sign-off of power and slack at the partition: 41.70 mW; the bank's hold buffers rose to 669, 372 of them on the east inputs into the partitions (164 needed there without them)
     - 0.288 / flat 1.051 (router)
     - 0.049 / flat 0.041 (router)
     - 0
     - 0 (router)
     - 368,087 (52.44%) / 486,194 (54.01%)
   * - L12
     - both
     - L11 from a clean clone of commit f352fb3 (release 1.4's build)
     - whole sign-off, SIGNOFF PASS at both levels, also with ``--release`` (30 and 31 checks); every project check passes; ``make handoff`` passes
     - 0.288 / 1.042; flat 0.912
     - 0.049 / 0.087; flat func 0.038, flat shift 0.022
     - 0
     - 0 (sign-off)
     - 368,087 (52.44%) / 486,194 (54.01%)
   * - L13
     - both
     - fixes P1, P3 and P4 of release 1.5 on release 1.4's flow
     - routed, flow's own timing and ``check-bank``
     - 0.222 / 1.386 (router)
     - 0.025 / 0.020 (router)
     - 0
     - 0 (router)
     - 373,541 (53.22%) / 481,603 (53.50%)
   * - L14
     - both
     - all six fixes of release 1.5
     - routed, flow's own timing and utilization
     - 0.259 / 0.633 (router)
     - 0.037 / 0.020 (router)
     - 0
     - 0 (router)
     - 53.52% / 53.59%
   * - L15
     - partition
     - L14 placed without the timing-driven placer's kept buffers
     - routed; setup slack fell and utilization rose, not kept
     - 0.108 (router)
     - 0.021 (router)
     - 0
     - 0 (router)
     - 379,110 (54.01%)
   * - L16
     - both
     - L14 from a clean clone of commit a5e2a13 (release 1.5's build)
     - whole sign-off, SIGNOFF OPEN at both levels (goal ``bench_slip_foreign_frames`` 101 against 98); the partition's utilization fails its band
     - 0.270 / 0.827; flat 1.044
     - 0.053 / 0.042; flat func 0.027, flat shift 0.011
     - 0
     - 0 (sign-off)
     - 375,680 (53.52%) / 482,378 (53.59%)
   * - L17
     - partition
     - release 1.5's RTL synthesized at the highest effort
     - routed; kept (commit 8cfcb59)
     - 0.193 (router)
     - not read
     - not read
     - 0 (router)
     - 371,038 (52.86%)
   * - L18
     - both
     - L17 with one tie cell for up to eight neighbouring SRAM pins
     - routed; kept (commit e0873f2)
     - 0.232 / 0.919 (router)
     - 0.020 / 0.019 (router)
     - not read
     - 0 (router)
     - 367,538 (52.36%) / 53.84%
   * - L19
     - partition
     - L18 with the autonegotiation fixes' RTL (28 more registers)
     - routed
     - 0.204 (router)
     - 0.021 (router)
     - not read
     - 0 (router)
     - 370,600 (52.80%)
   * - L20
     - partition
     - L19 placed at a density of 0.70
     - routed; setup slack fell, not kept then
     - 0.041 (router)
     - 0.025 (router)
     - not read
     - 0 (router)
     - 52.58%
   * - L21
     - partition
     - L19 with setup repair to no margin
     - routed; not kept
     - 0.112 (router)
     - 0.021 (router)
     - not read
     - 0 (router)
     - 52.75%
   * - L22
     - partition
     - L19 with area recovery after setup repair at detailed placement
     - routed; not kept
     - 0.280 (router)
     - 0.019 (router)
     - not read
     - 0 (router)
     - 52.47%
   * - L23
     - partition
     - L19 with area recovery after setup repair at the tree
     - routed; not kept
     - 0.226 (router)
     - 0.022 (router)
     - not read
     - 0 (router)
     - 52.48%
   * - L24
     - partition
     - L19 with area recovery after setup repair on the global routes
     - routed; kept (commit 8d5f274)
     - 0.169 (router)
     - 0.021 (router)
     - not read
     - 0 (router)
     - 366,394 (52.20%)
   * - L25
     - partition
     - L24 with the synchronization rule's RTL
     - routed; the lane reset synchronizers' recovery missed on the global routes and the area recovery was taken back
     - -0.015 (router)
     - 0.022 (router)
     - not read
     - 0 (router)
     - 372,357 (53.05%)
   * - L26
     - partition
     - L25 with the reset synchronizers and the gates of their sources beside ``core_rst_n``
     - routed; kept
     - 0.068 (router)
     - 0.025 (router)
     - not read
     - 0 (router)
     - 52.43%
   * - L27
     - partition
     - L26 with the recovery between two hold repairs, at the setup margin
     - routed; kept (commit 8d219f9)
     - 0.205 (router)
     - 0.029 (router)
     - not read
     - 0 (router)
     - 52.43%
   * - L28
     - both
     - L27 placed at a density of 0.70
     - routed; wires 6% shorter; kept (commit 086054f)
     - 0.184 / 0.806 (router)
     - 0.027 / 0.019 (router)
     - 0
     - 0 (router)
     - 52.12% / 53.53%
   * - L29
     - both
     - L28 with the parity rule's RTL
     - routed
     - 0.149 / 0.744 (router)
     - 0.020 / 0.019 (router)
     - not read
     - 0 (router)
     - 52.42% / 53.64%
   * - L30
     - partition
     - L29 placed at a density of 0.75, and of 0.80
     - routed; not kept
     - 0.180, 0.232 (router)
     - 0.019, 0.025 (router)
     - not read
     - 0 (router)
     - 52.61%, 52.39%
   * - L31
     - partition
     - L29 with area recovery also in the routed ECO, and also at detailed placement
     - routed; not kept
     - 0.182, 0.102 (router)
     - 0.020, 0.028 (router)
     - not read
     - 0 (router)
     - 52.41%, 52.33%
   * - L32
     - both
     - L29 with the last autonegotiation fixes' RTL
     - routed; a hold buffer on the ``core_rst_n`` net left the synchronizers 0.028 ns, and the bank fell below its band
     - 0.028 / 1.155 (router)
     - 0.038 / 0.021 (router)
     - not read
     - 0 (router)
     - 52.42% / 53.32%
   * - L33
     - both
     - L32 with no hold buffer on the ``core_rst_n`` net
     - routed; the bank still below its band
     - 0.190 / 0.973 (router)
     - 0.039 / 0.019 (router)
     - not read
     - 0 (router)
     - 52.29% / 53.43%
   * - L34
     - both
     - L33 with the bank's die sized for 16.0% growth (1803.84 um)
     - routed; kept (commit 33e685a)
     - 0.190 / 1.084 (router)
     - 0.039 / 0.019 (router)
     - not read
     - 0 (router)
     - 52.29% / 53.95%
   * - L35
     - bank
     - L34 with 0.08 ns of shift margin on the east inputs into the partitions
     - routed; flat shift hold of the release build met; kept (commit 4eb4d45)
     - 1.103 (router)
     - 0.019 (router)
     - not read
     - 0 (router)
     - 54.20%
   * - L36
     - both
     - L34 and L35 from a clean clone of commit 33e685a, made again at 4eb4d45 (release 1.6's build)
     - whole sign-off, SIGNOFF PASS at both levels (29 and 30 checks); every project check passes; ``make handoff`` passes
     - 0.215 / 1.127; flat 0.958
     - 0.051 / 0.083; flat func 0.032, flat shift 0.026
     - not read
     - 0 (sign-off)
     - 367,011 (52.29%) / 481,825 (54.20%)
   * - L37
     - both
     - release 1.6's flow with the first autonegotiation fix (commit 78a134a)
     - whole sign-off, SIGNOFF PASS at both levels; utilization out of band at both
     - 0.254 / 0.518 (router); flat 0.629
     - 0.022 / 0.018 (router); flat func 0.044, flat shift 0.032
     - not read
     - 0 (sign-off)
     - 52.55% / 54.91%
   * - L38
     - partition
     - L37 with the tree's skew bound at 0.10 ns
     - routed; 397 leaf buffers against 453, but the repairs added more
     - 0.207 (router)
     - 0.024 (router)
     - not read
     - 0 (router)
     - 52.85%
   * - L39
     - both
     - L37 with the leaner flag, 4 registers fewer (commit 726f335)
     - routed; the partition 0.02 point over its band
     - 0.144 (router)
     - 0.032 (router)
     - not read
     - 0 (router)
     - 52.52% / 54.22%
   * - L40
     - partition
     - L39 synthesized for area
     - the same netlist as L39
     - -
     - -
     - -
     - -
     - -
   * - L41
     - partition
     - L39 with four synthesis tries, the best by the estimate kept
     - routed
     - not kept
     - not kept
     - not read
     - 0 (router)
     - 52.63%
   * - L42
     - bank
     - L39 with the die for 17.7% growth (1806.72 um)
     - routed; below the band
     - not kept
     - not kept
     - not read
     - 0 (router)
     - 53.25%
   * - L43
     - both
     - L39 with the partition's hold buffers taken out and repaired again in its routed ECO
     - routed; the bank over its band
     - 0.143 (router)
     - 0.018 (router)
     - not read
     - 0 (router)
     - 52.35% / 54.73%
   * - L44
     - bank
     - L43 with the bank's hold buffers repaired again in its routed ECO as well
     - routed; fast hold -0.030 ns in the flow, taken back
     - 0.314 (router)
     - -0.030 (router)
     - not read
     - 0 (router)
     - 54.60%
   * - L45
     - bank
     - L43 with the die for 17.4% growth (1805.28 um)
     - routed; kept (commit b832011)
     - 0.802 (router)
     - 0.019 (router)
     - not read
     - 0 (router)
     - 54.03%
   * - L46
     - both
     - L43 and L45 from a clean clone of commit 7622320, made again at bbce0f4 with 0.08 ns of hold margin on the bank's own shift ports (release 1.7's build)
     - whole sign-off, SIGNOFF PASS at both levels (29 and 30 checks, 30 and 31 with ``--release``); every project check passes; ``make handoff`` passes
     - 0.156 / 0.657; flat 0.325
     - 0.030 / 0.085; flat func 0.018, flat shift 0.018
     - not read
     - 0 (sign-off)
     - 367,423 (52.35%) / 487,760 (54.09%)
