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
