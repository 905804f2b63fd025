# Lane partition abstract and timing views

source [file join [file dirname [info script]] settings.tcl]
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
set lib_files [dict get $corner_lib_files $corner]

# Leave out the driving cells, which would count a slow-corner buffer into every arc
set ::env(SDC_VIEWS) 1

# Load the routed partition at one corner only, with the trees built
set clock_tree_built 1
flow_load final
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

file mkdir $views_dir
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "flow: wrote $views_dir/${design}_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "flow: wrote $views_dir/$design.lef"
}
