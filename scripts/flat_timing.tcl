# Flat timing through the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}
set corners {slow fast}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_libs {
    slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
}

proc flat_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

if {[info commands set_thread_count] ne ""} {
    set_thread_count [flat_env FLAT_THREADS 6]
}
set report_dir [flat_env FLAT_REPORT_DIR $root/build/checks_bank]
set signoff_dir [flat_env FLAT_SIGNOFF_DIR $root/build/signoff]
set netlists [dict create \
    pcs_lane [flat_env FLAT_LANE_NETLIST $root/build/pnr/pcs_lane/final.v] \
    pcs_bank [flat_env FLAT_BANK_NETLIST $root/build/pnr/pcs_bank/final.v]]
file mkdir $report_dir

# Take sign-off's parasitics of a level where its run is newer than the level's netlist,
# else the router's
proc flat_spef {level corner} {
    set signoff_spef $::signoff_dir/$level/parasitics/[dict get $::corner_names $corner].spef
    set netlist [dict get $::netlists $level]
    if {[file exists $signoff_spef] && [file exists $netlist] && [file mtime $signoff_spef] >= [file mtime $netlist]} {
        return $signoff_spef
    }
    return [file join [file dirname $netlist] final_$corner.spef]
}

proc flat_require {tag paths} {
    foreach path $paths {
        if {![file exists $path]} {
            puts "$tag: FAIL missing $path"
            exit 1
        }
    }
}

# Load both levels flat in one mode, each corner with its own parasitics. The partition
# views are not read, so every partition is timed from its own netlist.
proc flat_load {tag mode} {
    set spefs {}
    foreach corner $::corners {
        foreach level {pcs_bank pcs_lane} {
            dict set spefs $corner $level [flat_spef $level $corner]
        }
    }
    set libs [lmap lib [concat {*}[dict values $::corner_libs]] { file join $::kit $lib }]
    set spef_files [concat {*}[lmap {corner files} $spefs { dict values $files }]]
    flat_require $tag [concat [dict values $::netlists] $libs $spef_files]

    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner [file join $::kit $lib]
        }
    }
    puts "$tag: reading [dict get $::netlists pcs_lane] and [dict get $::netlists pcs_bank]"
    read_verilog [dict get $::netlists pcs_lane]
    read_verilog [dict get $::netlists pcs_bank]
    link_design -hier pcs_bank

    # Read the wires first, so that the port budgets count from the mean clock arrival on
    # them, and again after the constraints, which the port loads need
    flat_read_spef $spefs
    set ::clock_tree_built 1
    set ::env(SDC_MODE) $mode
    read_sdc $::root/constraints/pcs_bank.sdc
    set_propagated_clock [all_clocks]

    # Carry the partitions' own crossing bounds to the flat design. The bank's constraints
    # time each partition by its views, which hide the synchronizers between its lane clock
    # and core_clk, so they name none; the partition's constraints bound each way to 6 ns.
    if {$mode eq "func"} {
        foreach lane {0 1 2 3} {
            set lane_clock [get_clocks lane${lane}_rx_clk]
            set_max_delay 6.0 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
            set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
            set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
            set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
        }
    }
    flat_read_spef $spefs
    foreach corner $::corners {
        puts "$tag: $corner parasitics [dict get $spefs $corner pcs_bank], and [dict get $spefs $corner pcs_lane] in each partition"
    }
    puts "$tag: [llength [get_cells -hierarchical *]] instances in $mode mode"
}

proc flat_read_spef {spefs} {
    foreach corner $::corners {
        read_spef -corner $corner [dict get $spefs $corner pcs_bank]
        foreach partition $::partitions {
            read_spef -corner $corner -path $partition [dict get $spefs $corner pcs_lane]
        }
    }
}

# The clock tree check loads the same session and measures on its own
if {[info exists flat_load_only]} {
    return
}

set mode [flat_env FLAT_MODE func]
flat_load flat_timing $mode

# Write the worst paths and judge each corner
set failed 0
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        set report $report_dir/flat_${mode}_${corner}_$check.rpt
        report_checks -corner $corner -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
            -fields {slew cap input_pins fanout} -digits 3 > $report
        set wns [worst_slack -$side -corner $corner]
        set tns [total_negative_slack -$side -corner $corner]
        set verdict [expr {$wns >= 0 ? "met" : "missed"}]
        if {$wns < 0} {
            set failed 1
        }
        puts [format "flat_timing: %-5s %-4s %-5s WNS %7.3f ns  TNS %9.3f ns  %s, paths in %s" \
            $mode $corner $check $wns $tns $verdict [file tail $report]]
    }
}
report_check_types -recovery -removal -violators > $report_dir/flat_${mode}_reset.rpt

if {$failed} {
    puts "flat_timing: FAIL $mode"
    exit 1
}
puts "flat_timing: PASS $mode"
