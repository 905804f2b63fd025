# Hand-off timing view in the timer

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_LIB)
set abstract $::env(HANDOFF_LEF)
set netlist $::env(HANDOFF_NETLIST)
set top $::env(HANDOFF_TOP)
set root [file normalize [file join [file dirname [info script]] ..]]
set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set counter_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set kit_libs [dict create \
    slow [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/${counter_macro}_slow_1p08V_125C.lib] \
    typ [list sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_sram/lib/${counter_macro}_typ_1p20V_25C.lib] \
    fast [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/${counter_macro}_fast_1p32V_m55C.lib]]

# Read the kit and the view under test
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $kit/sg13g2_sram/lef/$counter_macro.lef $abstract] {
    read_lef $lef
}
foreach lib [dict get $kit_libs $corner] {
    read_liberty $kit/$lib
}
read_liberty $view
puts "handoff: timer read $view at the $corner corner"

# Link the netlist that places the block
read_verilog $netlist
link_design $top
puts "handoff: timer linked $top from $netlist"

# Time the functional mode as the bank's constraints give it
set ::env(SDC_MODE) func
read_sdc $root/constraints/pcs_bank.sdc
set_propagated_clock [all_clocks]
set report $::env(HANDOFF_REPORT)
report_checks -path_delay max -digits 3 > ${report}_setup.rpt
report_checks -path_delay min -digits 3 > ${report}_hold.rpt
puts "handoff: timer setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
puts "handoff: timer done"
