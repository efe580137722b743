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
    $picture_file [list 0 0 $width $height] 2400 \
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

# Write the outlines of the spare groups in the whole die's pixels
# Each group's cells carry the spare prefix and the group's name
# (spare_g012_nand2_0); a box 1 um larger than the group's cells outlines
# it, for ImageMagick's -draw. The die picture is 2400 pixels wide.
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
    set scale [expr {2400.0 / $width}]
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
            continue
        }
        set box [$inst getBBox]
        set corners [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set corners [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
        dict set boxes $group $corners
    }
    set channel [open $::env(PICTURE_MARKS) w]
    dict for {group corners} $boxes {
        lassign $corners x0 y0 x1 y1
        puts $channel [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {($x0 - 1) * $scale}] [expr {($height - $y1 - 1) * $scale}] \
            [expr {($x1 + 1) * $scale}] [expr {($height - $y0 + 1) * $scale}]]
    }
    close $channel
    puts "picture: [dict size $boxes] spare groups outlined in $::env(PICTURE_MARKS)"
}
