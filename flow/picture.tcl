# Picture of a placed or routed layout

# Read the settings
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform_dir $::env(PLATFORM_DIR)
}
set layout_def $::env(PICTURE_DEF)
set picture_file $::env(PICTURE_FILE)
puts "picture: drawing $layout_def into $picture_file"

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$memory.lef
}
read_def $layout_def

# Save the picture: cells, memories, pins, blockages and signal wires
# Pin markers belong to the signal nets: hide only the supply nets.
# Display controls work only through save_image outside the GUI.
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Instances/*" true
    "Instances/Physical/*" false
    "Misc/Instances/Names" true
    "Misc/Instances/Pins" false
    "Shape Types/Pins" true
    "Shape Types/Pin Names" true
    "Blockages/Placement" true
    "Misc/Regions" true
    "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $value]
}
# Save the whole die and two strips along the pin edges
# Pin markers show only at the strips' scale: the north strip covers the
# centre gap, the south strip the middle 60 percent of the edge.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set root [file rootname $picture_file]
set pictures [list \
    $picture_file {} 2400 \
    ${root}_north.png [list [expr {0.42 * $width}] [expr {$height - 14}] [expr {0.58 * $width}] [expr {$height + 2}]] 2400 \
    ${root}_south.png [list [expr {0.19 * $width}] -2 [expr {0.81 * $width}] 14] 3000]
foreach {file area pixels} $pictures {
    file delete $file
    if {$area eq ""} {
        save_image -width $pixels {*}$options $file
    } else {
        save_image -area $area -width $pixels {*}$options $file
    }
    if {![file exists $file]} {
        error "picture: $file was not written"
    }
    puts "picture: saved $file"
}
