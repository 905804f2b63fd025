# Synthesis of one level

lassign $argv level out_dir sdc_file
set rtl_files [lrange $argv 3 end]
if {$level eq "" || $out_dir eq "" || $sdc_file eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC FILE.."
}
file mkdir $out_dir
puts "synth: $level from [llength $rtl_files] files into $out_dir"

set_thread_count 8

# Read the slow corner, stdcells first for the units, then the SRAMs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Read the technology for wire estimates
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# Bar cells that the logic must not use. Pads, antenna, fill and decap are physical cells.
# Latches are allowed only inside the clock gate wrapper. Scan flops come in later by
# swap, delay cells are kept for hold repair, and the design has no three-state bus.
set_dont_use {
    sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1
}

# Keep every register of the RTL under its own name, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set read_options [list -top $level]
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach word $::env(SYNTH_PARAMETERS) {
        lappend read_options -parameter $word
    }
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend read_options -blackbox $module
    }
}
read_rtl {*}$read_options {*}$rtl_files
link_design $level
puts "synth: linked $level ($read_options)"

# Read the functional constraints
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock muxes, clock gates and synchronizer flops as placed
set placed_cells [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2 || ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_dfrbpq_1"]
puts "synth: [llength $placed_cells] instantiated clock and synchronizer cells kept"
set_dont_touch $placed_cells

# Build, at the effort that the make include gives the level
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
    set effort $::env(SYNTH_EFFORT)
}
puts "synth: effort $effort"
synthesize -effort $effort -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v
puts "synth: wrote $out_dir/$level.v"
