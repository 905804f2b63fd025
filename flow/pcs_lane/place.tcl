# Lane partition global placement

source [file join [file dirname [info script]] settings.tcl]

flow_load 3_pdn

# Place for timing and routes
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Move the lane reset synchronizers, with the gates that combine their reset sources, next to
# the core_rst_n pin. Their reset pins have about 1 ns from that pin within the crossing
# bound, while their outputs have a whole lane cycle to the lane logic. Left to global
# placement they stood 400 to 800 um from the pin, and the reset tree's buffers and gates on
# the way missed the bound in one run by 15 ps and left 11 ps in another.
set block [ord::get_db_block]
set reset_cells {}
set reset_pins {}
foreach inst [$block getInsts] {
    if {[string match $reset_sync_pattern [$inst getName]]} {
        lappend reset_cells $inst
        lappend reset_pins [$inst findITerm RESET_B]
    }
}
while {[llength $reset_pins]} {
    set net [[lindex $reset_pins 0] getNet]
    set reset_pins [lrange $reset_pins 1 end]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {$gate in $reset_cells || ![[$gate getMaster] isCore] || [[$gate getMaster] isSequential]} continue
    lappend reset_cells $gate
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            lappend reset_pins $iterm
        }
    }
}
set reset_pin_box [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set reset_x [expr {[$reset_pin_box xMin] - [flow_dbu $reset_sync_distance]}]
foreach inst $reset_cells {
    $inst setLocation $reset_x [$reset_pin_box yMin]
    set reset_x [expr {$reset_x - [flow_dbu 4.8]}]
}
puts "flow: [llength $reset_cells] reset synchronizer cells and gates moved beside core_rst_n"

# Check the result
flow_check_macros {}
flow_check_supplies
flow_report_timing 4_place

flow_save 4_place

# Check the constraints in every mode
flow_check_timed place
