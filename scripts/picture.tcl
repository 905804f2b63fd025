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
if {[info exists ::env(PICTURE_INSTS)] && $::env(PICTURE_INSTS) ne ""} {
    # Highlight the instances that match PICTURE_INSTS, a list of name patterns, over the
    # whole layout. Highlights exist only in the viewer's GUI mode.
    if {![gui::enabled]} {
        puts "picture: FAIL highlighted instances need the viewer in GUI mode"
        exit 1
    }
    set found 0
    foreach pattern $::env(PICTURE_INSTS) {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [$inst getName]]} {
                incr found
            }
        }
        select -type Inst -name $pattern -highlight 0
    }
    if {!$found} {
        puts "picture: FAIL no instance matches $::env(PICTURE_INSTS)"
        exit 1
    }
    puts "picture: $found instances highlighted"

    # Highlight the nets that match PICTURE_NETS as well, in a second colour
    if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
        foreach pattern $::env(PICTURE_NETS) {
            select -type Net -name $pattern -highlight 1
        }
        puts "picture: [llength $::env(PICTURE_NETS)] net patterns highlighted"
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false

    # Show the routing demand estimated from the placed wires, if asked
    if {[info exists ::env(PICTURE_HEAT)] && $::env(PICTURE_HEAT) ne ""} {
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        puts "picture: estimated routing demand shown"
    }
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $micron} }]
    if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
        set area $::env(PICTURE_AREA)
    }
    save_image -area $area -width $width $png_file
    puts "picture: wrote $png_file"
} elseif {![info exists ::env(PICTURE_NETS)] || $::env(PICTURE_NETS) eq ""} {
    save_image -width $width $png_file
    puts "picture: wrote $png_file"
} else {
    # Highlight each element of PICTURE_NETS, a list of net name patterns, in a colour of
    # its own over the floorplan, with every other wire hidden. Highlights exist only in the
    # viewer's GUI mode, which also needs the die as the area to draw.
    if {![gui::enabled]} {
        puts "picture: FAIL highlighted nets need the viewer in GUI mode"
        exit 1
    }
    set group 0
    foreach patterns $::env(PICTURE_NETS) {
        foreach pattern $patterns {
            select -type Net -name $pattern -highlight $group
        }
        puts "picture: highlight group $group, [llength $patterns] net patterns"
        incr group
    }
    gui::set_display_controls "Nets/*" visible false
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $micron} }] \
        -width $width $png_file
    puts "picture: wrote $png_file"
}
