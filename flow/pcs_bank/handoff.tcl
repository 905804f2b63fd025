# Bank hand-off views

source [file join [file dirname [info script]] settings.tcl]
set thread_count 4
set handoff_dir $root/build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir

# Add the typical corner, which the layout stages never load
dict set corner_lib_files typ [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${counter_macro}_typ_1p20V_25C.lib \
    $views_dir/${partition}_typ.lib]

# The finish writes the nominal extraction and one copy a corner with the capacitance scaled
set corner_spef [dict create slow final_slow.spef typ final.spef fast final_fast.spef]

set step views
if {[info exists ::env(HANDOFF_STEP)]} {
    set step $::env(HANDOFF_STEP)
}

if {$step eq "views"} {
    set corner $::env(HANDOFF_CORNER)
    set lib_files [dict get $corner_lib_files $corner]

    # Leave out the driving cells, which would count a slow-corner buffer into every arc
    set ::env(SDC_VIEWS) 1

    # The functional view is the bank's view, as for the partition. A shift view is written
    # only for the scan_clk insertion, which the functional view then takes.
    set sdc_mode func
    if {[info exists ::env(HANDOFF_MODE)]} {
        set sdc_mode $::env(HANDOFF_MODE)
    }

    # Load the routed bank at one corner only, with the trees built
    set clock_tree_built 1
    flow_load final
    set_propagated_clock [all_clocks]
    read_spef $build_dir/[dict get $corner_spef $corner]

    if {$sdc_mode ne "func"} {
        set view $handoff_dir/work/${design}_${sdc_mode}_$corner.lib
        file mkdir [file dirname $view]
        write_timing_model -library_name ${design}_${sdc_mode}_$corner $view
        puts "handoff: wrote $view"
    } else {
        write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
        puts "handoff: wrote $handoff_dir/${design}_$corner.lib"
        if {$corner eq "slow"} {
            write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
            puts "handoff: wrote $handoff_dir/$design.lef"
        }
    }
}

if {$step eq "constraints"} {
    # Read the routed netlist and write each mode's constraints as the block's ports take them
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
}
