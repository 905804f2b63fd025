# Reset distribution through both levels

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc reset_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc reset_fail {message} {
    puts "reset_distribution: FAIL $message"
    exit 1
}

set build [file normalize [reset_env RESET_BUILD $root/build]]
set work_dir [file normalize [reset_env RESET_WORK_DIR $root/build/checks_bank/reset_distribution]]
set levels {pcs_lane pcs_bank}

# Placement session of one level, started by the flat session below
if {[info exists ::env(RESET_LEVEL)]} {
    set level $::env(RESET_LEVEL)
    set database $build/pnr/$level/final.odb
    read_db $database
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set answer [open $work_dir/placement_$level.txt w]
    puts $answer "database\t$database"

    # Write the die, the macros and the partitions
    set die [$block getDieArea]
    puts $answer [format "die\t%.3f\t%.3f" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        puts $answer [format "block\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [$master getName] [$inst getOrient] \
            [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
            [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
        lappend macros [list [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Look a name up as the timer prints it, then with its brackets escaped
    proc find_object {kind name} {
        set object [$::block find$kind $name]
        if {$object eq "NULL" || $object eq ""} {
            set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
        }
        if {$object eq "NULL" || $object eq ""} {
            return ""
        }
        return $object
    }

    # Locate every requested pin and measure every requested net by layer, and over the macros
    set request [open $work_dir/request_$level.txt]
    set missing 0
    while {[gets $request line] >= 0} {
        lassign [split $line \t] kind name pin_name
        if {$kind eq "pin"} {
            set inst [find_object Inst $name]
            set iterm [expr {$inst eq "" ? "" : [$inst findITerm $pin_name]}]
            if {$iterm eq "" || $iterm eq "NULL"} {
                puts $answer [join [list missing $name/$pin_name] \t]
                incr missing
                continue
            }
            set box [$iterm getBBox]
            puts $answer [format "pin\t%s/%s\t%.3f\t%.3f" $name $pin_name \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
        } elseif {$kind eq "net"} {
            set net [find_object Net $name]
            if {$net eq ""} {
                puts $answer [join [list missing $name] \t]
                incr missing
                continue
            }
            set lengths {}
            set over {}
            set wire [$net getWire]
            if {$wire ne "NULL" && $wire ne ""} {
                set shapes [odb::dbWireShapeItr]
                set shape [odb::dbShape]
                $shapes begin $wire
                while {[$shapes next $shape]} {
                    if {[$shape isVia]} {
                        continue
                    }
                    set layer [[$shape getTechLayer] getName]
                    set x0 [$shape xMin]
                    set y0 [$shape yMin]
                    set x1 [$shape xMax]
                    set y1 [$shape yMax]
                    dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
                    foreach macro $macros {
                        lassign $macro master mx0 my0 mx1 my1
                        set dx [expr {min($x1, $mx1) - max($x0, $mx0)}]
                        set dy [expr {min($y1, $my1) - max($y0, $my0)}]
                        if {$dx > 0 && $dy > 0} {
                            dict incr over $master/$layer [expr {max($dx, $dy)}]
                        }
                    }
                }
            }
            set text [lmap {layer length} $lengths { format "%s:%.1f" $layer [expr {$length / $micron}] }]
            set text_over [lmap {layer length} $over { format "%s:%.1f" $layer [expr {$length / $micron}] }]
            puts $answer [join [list net $name [join $text " "] [join $text_over " "]] \t]
        }
    }
    close $request
    close $answer
    puts "reset_distribution: $level placement read from $database, $missing names missing"
    exit 0
}

# Inputs
file mkdir $work_dir
foreach level $levels {
    foreach suffix {v odb} {
        if {![file exists $build/pnr/$level/final.$suffix]} {
            reset_fail "missing $build/pnr/$level/final.$suffix"
        }
    }
}
if {[catch {exec git -C $root rev-parse --short HEAD} commit]} {
    set commit "unknown (no git checkout)"
}
puts "reset_distribution: build $build, checkout $root at $commit"

# Load the flat design as the flat timing check does, four threads
set ::env(FLAT_THREADS) [reset_env RESET_THREADS 4]
set ::env(FLAT_LANE_NETLIST) [reset_env RESET_LANE_NETLIST $build/pnr/pcs_lane/final.v]
set ::env(FLAT_BANK_NETLIST) $build/pnr/pcs_bank/final.v
set ::env(FLAT_SIGNOFF_DIR) $build/signoff
set ::env(FLAT_REPORT_DIR) $work_dir
set flat_load_only 1
source $root/scripts/flat_timing.tcl
set_thread_count $::env(FLAT_THREADS)
flat_load reset_distribution func

# Resets: name, level, synchronizer, flop that drives the tree. The datapath reset leaves
# its synchronizer through the hold counter, whose last flop drives the tree.
set resets {
    core     pcs_bank u_core_reset_sync              u_core_reset_sync.u_second
    reg      pcs_bank u_reg_reset_sync               u_reg_reset_sync.u_second
    datapath pcs_lane u_lane_reset.u_datapath_sync   u_lane_reset.datapath_release*
    align    pcs_lane u_lane_reset.u_align_sync      u_lane_reset.u_align_sync.u_second
    pointer  pcs_lane u_lane_reset.u_pointer_sync    u_lane_reset.u_pointer_sync.u_second
}

# Find each synchronizer and its driving flop in the bank and in every partition
set trees {}
foreach {reset level synchronizer driver} $resets {
    set prefixes [expr {$level eq "pcs_bank" ? {""} : [lmap partition $partitions { string cat $partition / }]}]
    foreach prefix $prefixes {
        set tree [expr {$prefix eq "" ? $reset : "$reset/[string trimright $prefix /]"}]
        foreach stage {u_first u_second} {
            if {[llength [get_cells -quiet $prefix$synchronizer.$stage]] != 1} {
                reset_fail "$tree: no synchronizer $prefix$synchronizer.$stage in the netlist"
            }
        }
        set flops [get_cells -quiet $prefix$driver]
        if {[llength $flops] != 1} {
            reset_fail "$tree: no single flop $prefix$driver to drive the tree"
        }
        set output [get_pins -of_objects $flops -filter "direction == output"]
        dict set trees $tree [dict create reset $reset level $level synchronizer $prefix$synchronizer \
            driver [get_full_name $flops] output $output]
    }
}
puts "reset_distribution: [dict size $trees] reset trees, every synchronizer found"

# Follow a tree from its flop through buffers, inverters and gates whose other inputs are
# constant in this mode (the test_mode gate), into partitions through their pins
proc walk_tree {output} {
    set nets {}
    set endpoints {}
    set queue [list [list [get_nets -of_objects $output] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend nets [list [get_full_name $net] $depth [llength $loads]]
        foreach load $loads {
            if {[get_property $load is_hierarchical]} {
                lappend queue [list [get_nets [get_full_name $load]] $depth]
                continue
            }
            set cell [get_cells -of_objects $load]
            set lib_cell [get_lib_cells -of_objects $cell]
            set sequential [get_property $lib_cell is_sequential]
            set macro [get_property $lib_cell is_macro]
            set through 0
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set through 1
            } elseif {!$sequential && !$macro} {
                set through 1
                foreach other [get_pins -of_objects $cell -filter "direction == input"] {
                    if {$other ne $load && [sta::pin_sim_logic_value $other] ni {0 1}} {
                        set through 0
                    }
                }
            }
            if {$through} {
                foreach next [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [list [get_nets -of_objects $next] [expr {$depth + 1}]]
                }
                continue
            }
            set port [get_property [get_property $load liberty_port] name]
            if {$macro} {
                set class sram
            } elseif {$sequential && $port in {RESET_B SET_B}} {
                set class reset
            } elseif {$sequential && $port in {SCD SCE}} {
                set class scan
            } elseif {$sequential} {
                set class data
            } else {
                set class logic
            }
            set clock_names {}
            if {$sequential} {
                foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                    lappend clock_names {*}[lmap clock [get_property $clock_pin clocks] { get_name $clock }]
                }
            }
            lappend endpoints [list [get_full_name $load] $class $depth [join [lsort -unique $clock_names] ,]]
        }
    }
    return [list $nets $endpoints]
}

# Walk every tree; a tree that reaches no reset pin can't be timed
set tree_file [open $work_dir/trees.txt w]
puts $tree_file "build\t$build"
puts $tree_file "commit\t$commit"
dict for {tree info} $trees {
    lassign [walk_tree [dict get $info output]] nets endpoints
    set reset_pins {}
    set counted 0
    foreach endpoint $endpoints {
        lassign $endpoint pin class
        if {$class eq "reset"} {
            lappend reset_pins $pin
        }
        if {$class ne "scan"} {
            incr counted
        }
    }
    if {$counted == 0 || [llength $reset_pins] == 0} {
        reset_fail "$tree reaches no endpoint from [dict get $info driver]"
    }
    dict set trees $tree reset_pins $reset_pins
    puts $tree_file [join [list tree $tree [dict get $info reset] [dict get $info level] [dict get $info synchronizer] \
        [get_full_name [dict get $info output]]] \t]
    foreach net $nets {
        puts $tree_file [join [list net $tree {*}$net] \t]
    }
    foreach endpoint $endpoints {
        puts $tree_file [join [list endpoint $tree {*}$endpoint] \t]
    }
    puts "reset_distribution: $tree from [dict get $info driver], [llength $nets] nets, $counted endpoints, [llength $reset_pins] reset pins"
}
close $tree_file

# Time recovery and removal of every reset pin at each corner, and keep the worst path
set timing_file [open $work_dir/timing.txt w]
foreach corner $corners {
    dict for {tree info} $trees {
        set pins [dict get $info reset_pins]
        foreach {side check} {max recovery min removal} {
            with_output_to_variable text {
                report_checks -to $pins -path_delay $side -corner $corner -format end \
                    -group_path_count [llength $pins] -endpoint_path_count 1 -digits 3
            }
            set timed 0
            foreach {line pin required arrival slack} [regexp -all -inline -line \
                    {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
                puts $timing_file [join [list $tree $corner $check $pin $required $arrival $slack] \t]
                incr timed
            }
            if {$timed == 0} {
                reset_fail "$tree: no $check path at the $corner corner"
            }
            set report $work_dir/[string map {/ _} $tree]_${corner}_$check.rpt
            report_checks -to $pins -path_delay $side -corner $corner -group_path_count 1 \
                -fields {slew cap fanout} -digits 3 > $report
            puts "reset_distribution: $tree $corner $check timed at $timed of [llength $pins] reset pins"
        }
    }
}
close $timing_file

# Ask each level's routed database for the places of the flops and pins and the layers of the nets
set requests {}
foreach level $levels {
    dict set requests $level {}
}
set tree_file [open $work_dir/trees.txt]
while {[gets $tree_file line] >= 0} {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind eq "tree"} {
        set name [lindex $fields end]
    } elseif {$kind in {net endpoint}} {
        set name [lindex $fields 2]
    } else {
        continue
    }
    set level pcs_bank
    if {[regexp {^(u_lane\d)/(.*)$} $name match partition name]} {
        set level pcs_lane
    }
    if {$kind eq "net"} {
        dict set requests $level [join [list net $name] \t] 1
    } else {
        set separator [string last / $name]
        dict set requests $level [join [list pin [string range $name 0 [expr {$separator - 1}]] \
            [string range $name [expr {$separator + 1}] end]] \t] 1
    }
}
close $tree_file
foreach level $levels {
    set request [open $work_dir/request_$level.txt w]
    foreach line [dict keys [dict get $requests $level]] {
        puts $request $line
    }
    close $request
    puts "reset_distribution: reading the $level database for [dict size [dict get $requests $level]] names"
    if {[catch {exec env RESET_LEVEL=$level RESET_BUILD=$build RESET_WORK_DIR=$work_dir \
            [info nameofexecutable] -exit $script 2>@1} output]} {
        puts $output
        reset_fail "$level placement session stopped"
    }
    puts [join [lsearch -all -inline [split $output \n] reset_distribution:*] \n]
}
puts "reset_distribution: data in $work_dir"
