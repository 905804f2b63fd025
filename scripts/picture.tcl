# Placed layout picture

set level $::env(PICTURE_LEVEL)
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width 560
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the technology, the cells and the macros of the level
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
if {$level eq "pcs_lane"} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
} else {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_lef $root/build/views/pcs_lane.lef
}
read_def $def_file
puts "picture: read $def_file"

# Draw the whole level
file mkdir [file dirname $png_file]
save_image -width $width $png_file
puts "picture: wrote $png_file"
