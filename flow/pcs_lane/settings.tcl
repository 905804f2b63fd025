# Lane partition layout settings

set design pcs_lane
set root [file normalize [file join [file dirname [info script]] ../..]]
set build_dir $root/build/pnr/$design
set views_dir $root/build/views
set thread_count 8
if {[info exists ::env(PNR_THREADS)]} {
    set thread_count $::env(PNR_THREADS)
}

# Inputs
set netlist $root/build/synth/$design/$design.v
if {[info exists ::env(PNR_NETLIST)]} {
    set netlist $::env(PNR_NETLIST)
}
set sdc_file $root/constraints/$design.sdc
if {[info exists ::env(PNR_SDC)]} {
    set sdc_file $::env(PNR_SDC)
}
set sdc_mode func
set sdc_modes {func shift}

# Both modes in one session, the test controls free, from the clock tree on
set layout_mode layout

# Scan ports and scan data pins are timed in shift only. The first stage of the lock status
# synchronizer has only a set_max_delay from lane_lock, an unclocked port, which the router's
# check counts as unconstrained though it times the bound.
set check_exempt [dict create func {(^|/)scan_(in|out)\[|/SCD$|^u_csr\.g_status_sync\[12\]\.u_sync\.g_low\.u_first/D$}]

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set buffer_macro RM_IHPSG13_2P_256x16_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The sign-off reads the layout with the platform's technology LEF, whose via rules the
# layout must then use too
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$buffer_macro.lef]
set lib_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${buffer_macro}_slow_1p08V_125C.lib]
set corner_lib_files [dict create \
    slow $lib_files \
    fast [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${buffer_macro}_fast_1p32V_m55C.lib] \
    typ [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${buffer_macro}_typ_1p20V_25C.lib]]
set rc_file $platform/setRC.tcl
set manufacturing_grid 0.005

# Floorplan: outline
set site CoreSite
set site_width 0.48
set row_height 3.78
set target_utilization 0.52
set aspect_ratio 2.0
set growth_allowance 0.12
set core_margin_x 9.6
set core_margin_y 7.56
# Hold release 1.1's outline, so that the partition's LEF and the bank's floorplan stay
set core_size {1398.72 699.30}

# Floorplan: buffer SRAMs
set macro_gap 20.0
set halo_band 20.0
set halo_side 10.0
set side_room 50.0

# Floorplan: tracks, layer offset x pitch y offset y pitch
set track_plan {
    Metal1 0.0 0.48 0.0 0.42
    Metal2 0.0 0.48 0.0 0.42
    Metal3 0.0 0.48 0.0 0.42
    Metal4 0.0 0.48 0.0 0.42
    Metal5 0.0 0.48 0.0 0.42
    TopMetal1 1.64 3.28 1.64 3.28
}

# Floorplan: pins
set west_pins {lane_rx_clk rx_word[*] tx_word[*]}
set pin_layers {Metal3 Metal5}
set pin_layers_vertical {Metal4}
set pin_spacing 1.68
set pin_corner_keepout 15.0
# Release 1.1's pins (from its LEF by scripts/lef_pins.py); empty places them anew
set pin_table [file join [file dirname [info script]] pins_release_1_1.txt]

# Floorplan: routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.15 Metal5 0.15}

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 76.8
set strap_offset 19.2
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 15.12
set macro_strap_offset 3.78

# Scan: flop, plain twin and twin with Q_N
set scan_twins {
    sg13g2_dfrbpq_1 {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1}
    sg13g2_dfrbpq_2 {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
    sg13g2_dfrbp_1 {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1}
    sg13g2_dfrbp_2 {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {0 lane_rx_clk 1 lane_rx_clk 2 core_clk 3 core_clk}
set sync_first_stages {*u_first}
set scan_column_width 40.0

# Placement. At a density of 0.60 the global routes took under a fifth of the tracks, and
# 0.70 took the wires 6% shorter, with fewer repeaters, and the routes still clean.
set place_density 0.70

# Lane reset synchronizers, placed this far west of the core_rst_n pin
set reset_sync_pattern {u_lane_reset.u_*_sync.u_*}
set reset_sync_distance 40.0
set place_seed 1

# Spare cells: a group in two rows, ties first, for metal-only fixes (doc/floorplan.rst)
set spare_prefix spare
set spare_rows {
    {tie sg13g2_tielo nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 tie sg13g2_tielo}
    {tie sg13g2_tielo a21oi sg13g2_a21oi_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_4 flop sg13g2_sdfrbpq_1}
}
set spare_tie_fanout 8
set spare_clock_pin CLK
set spare_groups 20
set spare_pitch 300.0
set spare_dense_pitch 212.0
# Reach of the weakest spare output at 1.0 ns slew, Manhattan (doc/floorplan.rst)
set spare_reach 300.0
set spare_gap 0.96
set spare_pin_keepout 20.0

# Timing repair
set repair_corners {slow fast}
set extraction_rules $platform/IHP_rcx_patterns.rules
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set setup_margin 0.1
set hold_uncertainty 0.05
# The tree stage repairs hold to the constraints alone, on placement estimates, and global
# route to the routed margin. A margin of 0.05 ns at both padded about 200 ends that meet
# hold at the sign-off without a buffer, and no later stage takes a buffer out.
set tree_hold_margin 0.0
set global_route_hold_margin 0.02
set macro_clock_pins {A_CLK B_CLK}
# The buffer SRAMs' pins took 0.1 ns more in release 1.2.1 and ended 0.20 ns over the
# sign-off's hold at the fast corner, where the flow's timing came within 7 ps of it
set macro_hold_margin 0.0
# Every repair runs just below zero, with its margin as session uncertainty, which keeps the
# router from padding ends that already meet it (flow_repair_hold)
set hold_repair_floor -0.001

# Keep hold buffers off the net of the core_rst_n pin. Hold repair for the removal of the
# core registers put one there, ahead of the branch to the lane reset synchronizers, whose
# recovery has about 1 ns from the pin, and they go on the branches that need them instead.
set hold_repair_kept_nets {core_rst_n}

# Routed hold margin, as at the bank: the sign-off read hold within 10 ps of the flow's
set routed_hold_margin 0.02
set shift_held_inputs {rx_word[*] gmii_* core_rst_n lane_lock tod[*] csr_*}
set scan_in_hold_margin 0.05

# Clock trees, with the router's own options from the make include
set cts_cluster_size 8
set cts_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} {
    set cts_options $::env(PNR_CTS_OPTIONS)
}

# Routing
set diode_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Finish: extraction spread of each corner, as the sign-off takes it
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

source $root/flow/common.tcl
source $root/flow/scan.tcl
source $root/flow/spares.tcl
