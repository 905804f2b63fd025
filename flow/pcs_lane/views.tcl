# Lane partition abstract and timing views

source [file join [file dirname [info script]] settings.tcl]
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
set lib_files [dict get $corner_lib_files $corner]

# Drop the driving cells, which would count a slow-corner buffer into every arc
file mkdir $views_dir
set source [open $sdc_file]
set views_sdc $views_dir/${design}_views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {![string match *set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
set sdc_file $views_sdc

# Load one corner only
flow_load 6_detail_place
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "flow: wrote $views_dir/${design}_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "flow: wrote $views_dir/$design.lef"
}
