# Lane partition detailed placement

source [file join [file dirname [info script]] settings.tcl]

flow_load 5_spares

# Put a buffer on every port, so that no port meets logic directly
buffer_ports

# Keep the port buffers, which setup repair would otherwise take out as it removes buffers
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "flow: [llength $port_buffers] port buffers kept"

# Buffer the high fanout nets, scan_en among them, and repair slew and load
estimate_parasitics -placement
repair_design

# Share the tie cells of the SRAMs' constant pins, up to the fanout limit of 8 on neighbouring
# pins, and keep those nets whole. Repair gives every pin into a block its own tie cell,
# which took 568 cells for the four SRAMs' test and delay pins.
set tie_loads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi} || [string match spare_* [$inst getName]]} continue
    set tie_out [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    foreach iterm [[$tie_out getNet] getITerms] {
        set load [$iterm getInst]
        if {$iterm eq $tie_out || ![[$load getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend tie_loads "[$load getName] $master" [list $x $iterm $inst]
    }
}
set shared_nets {}
set ties_removed 0
dict for {key loads} $tie_loads {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set kept [lindex $group 0 2]
        set kept_net [[lindex $group 0 1] getNet]
        lappend shared_nets [$kept_net getName]
        foreach load [lrange $group 1 end] {
            lassign $load x iterm tie
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $kept_net
            if {[llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
                incr ties_removed
            }
        }
    }
}
set_dont_touch [get_nets $shared_nets]
puts "flow: [llength $shared_nets] tie cells serve the SRAMs' constant pins, $ties_removed removed"
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the result
flow_check_macros {}
flow_check_supplies
flow_report_timing 6_detail_place
flow_save 6_detail_place

# Check the constraints in every mode
flow_check_timed detail_place
