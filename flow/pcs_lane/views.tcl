# Lane partition abstract and timing views

source [file join [file dirname [info script]] settings.tcl]
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
set lib_files [dict get $corner_lib_files $corner]

# The functional view is the partition's view. A shift view is written only for the
# scan_clk insertion that the functional view lacks, and a view of both clock sets with the
# test controls free only for the bank's clock tree stage.
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
    set view_mode $::env(VIEW_MODE)
}
set sdc_mode $view_mode

# Leave out the driving cells, which would count a slow-corner buffer into every arc
set ::env(SDC_VIEWS) 1

# Load the routed partition at one corner only, with the trees built
set clock_tree_built 1
flow_load final
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

file mkdir $views_dir
if {$view_mode eq "layout"} {
    set view $views_dir/${design}_tree_$corner.lib
    write_timing_model -library_name ${design}_tree_$corner $view
    puts "flow: wrote $view"
} elseif {$view_mode ne "func"} {
    set view $build_dir/views_${view_mode}_$corner.lib
    write_timing_model -library_name ${design}_${view_mode}_$corner $view
    puts "flow: wrote $view"
} else {
    write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
    puts "flow: wrote $views_dir/${design}_$corner.lib"
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
        puts "flow: wrote $views_dir/$design.lef"
    }
}
