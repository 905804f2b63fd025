# Layout picture of a level

set level $::env(PICTURE_LEVEL)
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width 560
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set root [file normalize [file join [file dirname [info script]] ..]]

# Read the LEF files that the level was laid out with
source $root/flow/$level/settings.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file
puts "picture: read $def_file"

# Draw the whole level
file mkdir [file dirname $png_file]
save_image -width $width $png_file
puts "picture: wrote $png_file"
