# Lane partition hand-off constraints

source [file join [file dirname [info script]] settings.tcl]
set thread_count 4
set handoff_dir $root/build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir

# Read the routed netlist and write each mode's constraints as the partition's ports take them
set_thread_count $thread_count
flow_read_libraries
read_verilog $build_dir/final.v
link_design $design
read_spef $build_dir/final_slow.spef
set clock_tree_built 1
foreach mode $sdc_modes {
    flow_read_constraints $mode
    write_sdc -mode $mode $handoff_dir/${design}_$mode.sdc
    puts "handoff: wrote $handoff_dir/${design}_$mode.sdc"
}
