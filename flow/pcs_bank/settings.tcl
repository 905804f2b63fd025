# Bank layout settings

set design pcs_bank
set root [file normalize [file join [file dirname [info script]] ../..]]
set build_dir $root/build/pnr/$design
if {[info exists ::env(PNR_BUILD_DIR)]} {
    set build_dir $::env(PNR_BUILD_DIR)
}
set views_dir $root/build/views
set thread_count 6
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
# Every stage times both modes in one session with the test controls free. In the
# functional mode alone scan_clk is a plain net, which repair once buffered into a 3 ns
# chain to the partitions.
set sdc_mode layout
set sdc_modes {func shift}
set layout_mode layout

# Scan ports and scan data pins are timed in shift only
set check_exempt [dict create func {(^|/)scan_(in|out)\[|/SCD$}]
# The partitions' views hold the functional arcs and the scan_clk insertion only, so their
# pins and the scan outputs that they drive are checked in shift by the partition's own run.
dict set check_exempt shift {u_lane[^/]*/|^scan_out\[([0-9]|1[0-5])\]$}
# The lock inputs end at partition pins that have no check in the views, because each
# partition takes lock through its own synchronizer. The partition's run times that path,
# and the bank keeps only the bound from the pins.
dict append check_exempt func {|^u_lane[0-3]/lane_lock$}
# The partitions' scan_clk pins are held low outside test
dict append check_exempt func {|^u_lane[0-3]/scan_clk$}

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partition pcs_lane
set counter_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The sign-off reads the layout with the platform's technology LEF, whose via rules the
# layout must then use too
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$counter_macro.lef \
    $views_dir/$partition.lef]
set lib_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${counter_macro}_slow_1p08V_125C.lib \
    $views_dir/${partition}_slow.lib]
set corner_lib_files [dict create \
    slow $lib_files \
    fast [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${counter_macro}_fast_1p32V_m55C.lib \
        $views_dir/${partition}_fast.lib]]
set rc_file $platform/setRC.tcl
set rcx_rules $platform/IHP_rcx_patterns.rules
set manufacturing_grid 0.005

# Floorplan: outline
set site CoreSite
set site_width 0.48
set row_height 3.78
set target_utilization 0.54
# The tree, repairs, hold buffers, port buffers and partition diodes added 20.4% to the
# scan netlist's area in the routed bank (494,758 against 410,900 um2)
set growth_allowance 0.204
set edge_margin 30.0
set core_margin_x 4.8
set core_margin_y 3.78
set channel 30.0
# Hold release 1.1's die, which the clock gates' cells would otherwise widen by a few sites
set core_size {1809.60 3008.88}

# Floorplan: partitions, north to south
set partition_halo_east 5.0

# Floorplan: counter banks, turned with their pins to the west
set counter_orientation R270
set halo_pin_side 30.0
set halo_counter 10.0
set east_port_margin 30.0
set accumulator_width 60.0
set route_gcell 7.2

# Floorplan: tracks, layer offset x pitch y offset y pitch
set track_plan {
    Metal1 0.0 0.48 0.0 0.42
    Metal2 0.0 0.48 0.0 0.42
    Metal3 0.0 0.48 0.0 0.42
    Metal4 0.0 0.48 0.0 0.42
    Metal5 0.0 0.48 0.0 0.42
    TopMetal1 1.64 3.28 1.64 3.28
    TopMetal2 2.0 4.0 2.0 4.0
}

# Floorplan: pins
set west_pins {lane*_rx_clk lane*_rx_word[*] lane*_tx_word[*]}
set east_pins {gmii_* core_clk core_rst_n}
set pin_layers {Metal3 Metal5}
set pin_layers_vertical {Metal4}
set pin_spacing 1.68
set pin_corner_keepout 40.0
set north_pin_overhang 65.0

# Floorplan: routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.2 Metal3 0.15 Metal4 0.05 Metal5 0.1 TopMetal1 0.05}
# Global routing keeps a little less in hand on Metal2 than the placer plans for, which
# cleared a last track of overflow at a counter bank's corner
set route_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.05 Metal5 0.1 TopMetal1 0.05}

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 76.8
set strap_offset 19.2
set top_strap_layer TopMetal2
set top_strap_width 4.0
set top_strap_pitch 50.4
set top_strap_offset 12.6
set counter_strap_width 2.2
set counter_strap_pitch 19.68
set counter_strap_offset 4.92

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
set scan_chains {16 core_clk 17 core_clk 18 core_clk 19 reg_clk}
set sync_first_stages {*u_first}
set scan_column_width 40.0

# Placement. With the north and south margins kept free, the strip holds all the logic but
# the west port buffers. At a lower density the placer leaves some of the accumulator logic
# over the partitions, and legalizing moves it into the west margin, 1.4 mm from its loads.
set port_buffer sg13g2_buf_4
set place_density 0.75
set place_seed 1

# Clock tree: leaves within the fanout limit of 8
set cts_cluster_size 8
set cts_cluster_diameter 60.0

# Timing repair. The counter banks need about 0.9 ns of hold on their write data and
# address at the slow corner, so hold is padded beyond the uncertainty.
set setup_margin 0.05
set hold_margin 0.1

# Shift: ports of the bank's own registers, held to this much more hold, which covers the
# trim tolerance below, by which flat and bank-alone mean scan_clk arrivals can differ
set shift_register_inputs {tod[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set shift_register_outputs {reg_ack reg_rdata[*] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set shift_hold_margin 0.05

# Routing
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Routed timing: the sign-off extracts each corner with its own rules, about 12% either side
# of nominal capacitance, so the routed wires are timed at that spread
set corner_capacitance_scale {slow 1.12 fast 0.88}

# Extraction takes each cut's resistance in ohms from the technology LEF. The platform's
# wire estimates set a tenth of it, which left a 2.9 mm net at a third of sign-off's slew.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# ECO: trim of the partitions' scan_clk branches, a cell at a time up to this many, until
# each lies within the tolerance (ns) of its target at the slow corner
set core_mux_output u_core_clock_mux.u_mux/X
set scan_trim_cell sg13g2_buf_2
set scan_trim_cells 6
set scan_trim_tolerance 0.04

# ECO: the routed hold margin. The router pads endpoints that meet hold narrowly on its own,
# and the sign-off read hold within 10 ps of the flow's on the last build, so 20 ps are kept
# beyond that. At 50 ps the padding put 1.2% on the bank's routed cell area.
set routed_hold_margin 0.02

source $root/flow/common.tcl
source $root/flow/scan.tcl
