# Lane partition metal-only fix on the released database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lane.tcl]

# The released database stands in this folder as 0_release
lane_load 0_release
set block [ord::get_db_block]
set before [flow_masters]

# Note each cell's master, place and orientation
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst_name pin} {
    set net [[[eco_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return $net
}

# Find the inverter that a register's output drives, or stop
proc eco_inverted {register} {
    foreach iterm [[eco_pin_net $register Q] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "eco: no inverter on the output of $register"
}

# Check that a spare is untaken: every input still on a tie net of its group
proc eco_check_untaken {spare} {
    regexp {^spare_g(\d+)_} $spare -> group
    foreach iterm [[eco_inst $spare] getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_g${group}_low_* [$net getName]]} {
                error "eco: $spare/[[$iterm getMTerm] getName] is not on a tie net of its group"
            }
        }
    }
}

# Sources of the fix in the released netlist: each slot's sync state, its status register
# and the inverses of state bits 2 and 3, and the next state of the slot map's valid register
set state_register {u_lane_rx.g_slot\[%d\].u_sync.state\[%d\]$_DFF_PP0_}
set sync_register {u_lane_rx.g_slot\[%d\].u_sync.in_sync$_DFF_PP0_}
set map_register {u_lane_rx.u_slot_map.map_valid$_DFFE_PP0P_}
foreach slot {0 1 2 3} {
    foreach bit {0 1 2 3} {
        set state($slot,$bit) [eco_pin_net [format $state_register $slot $bit] Q]
    }
    set state_inverted($slot,2) [eco_inverted [format $state_register $slot 2]]
    set state_inverted($slot,3) [eco_inverted [format $state_register $slot 3]]
    set in_sync($slot) [eco_pin_net [format $sync_register $slot] Q]
}
set map_next [eco_pin_net $map_register D]

# Bit 1 of slot 0 and bit 3 of slots 1 and 2 already drive 8 pins, the fan-out limit, and
# bit 1 of slot 3 too. Slot 3 takes the NOR of its bits 1 and 0 from the release, and slot
# 0 the AND of its bit 1 and the inverse of bit 0. Every slot takes ~state[3].
set slot3_low_bits_clear [eco_pin_net _21597_ Y]
foreach {pin bit} {A 1 B 0} {
    if {[eco_pin_net _21597_ $pin] ne $state(3,$bit)} {
        error "eco: _21597_/$pin is not on state bit $bit of slot 3"
    }
}
set slot0_bit1_only [eco_pin_net _21553_ X]
if {[eco_pin_net _21553_ A] ne $state(0,1) || [eco_pin_net _21553_ B] ne [eco_inverted [format $state_register 0 0]]} {
    error "eco: _21553_ is not state bit 1 and not state bit 0 of slot 0"
}

# Connections of the spares, input pins first and the output last. A slot is erring while
# state[3] and any of state[2:0] are set, and in the cycle after it leaves sync, when its
# status register still shows sync and state[3] is clear. A mux2 on ~state[3] picks one or
# the other. The map keeps its next state while fewer than two slots err.
set new_nets {}
proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $net
    return $net
}
foreach slot {0 1 2 3} {
    foreach name {low_clear any erring} {
        set fix_net(eco_slot${slot}_$name) [eco_new_net eco_slot${slot}_$name]
    }
}
foreach name {
    eco_slots01_both_n eco_slots23_both_n eco_slots01_none eco_slots23_none eco_slots01_any
    eco_slots23_any eco_pair_both eco_map_keep eco_map_next_n eco_map_next
} {
    set fix_net($name) [eco_new_net $name]
}
set fix_net(eco_slot3_low_clear) $slot3_low_bits_clear
set plan [list \
    spare_g05_nor2_0   [list A $slot0_bit1_only B $state(0,0) Y $fix_net(eco_slot0_low_clear)] \
    spare_g05_nand2_0  [list A $state_inverted(0,2) B $fix_net(eco_slot0_low_clear) Y $fix_net(eco_slot0_any)] \
    spare_g05_mux2_0   [list A0 $fix_net(eco_slot0_any) A1 $in_sync(0) S $state_inverted(0,3) \
                            X $fix_net(eco_slot0_erring)] \
    spare_g06_nor2_0   [list A $state(1,1) B $state(1,0) Y $fix_net(eco_slot1_low_clear)] \
    spare_g06_nand2_0  [list A $state_inverted(1,2) B $fix_net(eco_slot1_low_clear) Y $fix_net(eco_slot1_any)] \
    spare_g06_mux2_0   [list A0 $fix_net(eco_slot1_any) A1 $in_sync(1) S $state_inverted(1,3) \
                            X $fix_net(eco_slot1_erring)] \
    spare_g02_nor2_0   [list A $state(2,1) B $state(2,0) Y $fix_net(eco_slot2_low_clear)] \
    spare_g02_nand2_0  [list A $state_inverted(2,2) B $fix_net(eco_slot2_low_clear) Y $fix_net(eco_slot2_any)] \
    spare_g02_mux2_0   [list A0 $fix_net(eco_slot2_any) A1 $in_sync(2) S $state_inverted(2,3) \
                            X $fix_net(eco_slot2_erring)] \
    spare_g01_nand2_0  [list A $state_inverted(3,2) B $fix_net(eco_slot3_low_clear) Y $fix_net(eco_slot3_any)] \
    spare_g01_mux2_0   [list A0 $fix_net(eco_slot3_any) A1 $in_sync(3) S $state_inverted(3,3) \
                            X $fix_net(eco_slot3_erring)] \
    spare_g05_nand2_1  [list A $fix_net(eco_slot0_erring) B $fix_net(eco_slot1_erring) Y $fix_net(eco_slots01_both_n)] \
    spare_g05_nor2_1   [list A $fix_net(eco_slot0_erring) B $fix_net(eco_slot1_erring) Y $fix_net(eco_slots01_none)] \
    spare_g05_inv_0    [list A $fix_net(eco_slots01_none) Y $fix_net(eco_slots01_any)] \
    spare_g01_nand2_1  [list A $fix_net(eco_slot2_erring) B $fix_net(eco_slot3_erring) Y $fix_net(eco_slots23_both_n)] \
    spare_g01_nor2_0   [list A $fix_net(eco_slot2_erring) B $fix_net(eco_slot3_erring) Y $fix_net(eco_slots23_none)] \
    spare_g01_inv_0    [list A $fix_net(eco_slots23_none) Y $fix_net(eco_slots23_any)] \
    spare_g06_nand2_1  [list A $fix_net(eco_slots01_both_n) B $fix_net(eco_slots23_both_n) Y $fix_net(eco_pair_both)] \
    spare_g02_a21oi_0  [list A1 $fix_net(eco_slots01_any) A2 $fix_net(eco_slots23_any) B1 $fix_net(eco_pair_both) \
                            Y $fix_net(eco_map_keep)] \
    spare_g02_nand2_1  [list A $map_next B $fix_net(eco_map_keep) Y $fix_net(eco_map_next_n)] \
    spare_g02_inv_0    [list A $fix_net(eco_map_next_n) Y $fix_net(eco_map_next)] \
]

# Take the spares off their ties and connect them inside an incremental global route
global_route -start_incremental
set touched [dict create]
foreach net $new_nets {
    dict set touched [$net getName] $net
}
set taken {}
foreach {spare connections} $plan {
    eco_check_untaken $spare
    set inst [eco_inst $spare]
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    lappend taken $spare
    puts "eco: took $spare ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {flow_microns $value}]"
}

# Feed the slot map's valid register from the fix
set map_d [[eco_inst $map_register] findITerm D]
$map_d disconnect
$map_d connect $fix_net(eco_map_next)

# Keep the tie nets as released, with their tie cells, also where the fix took every load.
# A tie cell left with no net at all counts as a removed cell in the frozen check.
set tie_nets {}
foreach name [dict keys $touched] {
    if {[string match spare_g*_low_* $name]} {
        set tie_net [dict get $touched $name]
        lappend tie_nets $tie_net
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            puts "eco: tie net $name lost every load and keeps its tie cell alone"
        }
    }
}

# Route the touched nets again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc [flow_report_file metal_eco_drc.rpt]
set channel [open [flow_report_file metal_eco_drc.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$markers} {
    error "$markers routing violations remain"
}
foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
}

# Mend antennas with jumpers only, routing again until the check is clean
for {set round 1} {1} {incr round} {
    set antennas [check_antennas -report_file [flow_report_file metal_eco_antennas_$round.rpt]]
    puts "eco: antenna round $round, $antennas violations"
    if {!$antennas} break
    if {$round > 3} {
        error "$antennas antenna violations after [expr {$round - 1}] jumper rounds"
    }
    repair_antennas -jumper_only
    detailed_route -output_drc [flow_report_file metal_eco_drc_$round.rpt]
}

# Hold every cell to its release master, place and orientation
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $released $name] || [dict get $released $name] ne $now} {
        puts "eco: cell $name changed: $now"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $released]} {
    error "eco: $changed cells changed, [llength [$block getInsts]] cells against [dict size $released] released"
}
flow_report_changes $before [flow_report_file metal_eco_changes.rpt]

# Write the spares taken and the touched nets
set channel [open $build_dir/spares_taken.txt w]
puts $channel [join $taken \n]
close $channel
set channel [open [flow_report_file metal_eco_touched_nets.rpt] w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco: [llength $taken] spares taken, [dict size $touched] nets touched"

flow_check_supplies
flow_save metal_eco
