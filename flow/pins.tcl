# Pins of bellis_xsch from the pin order

set flow_stage pins
source flow/common.tcl
open_stage 2_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_layer [flow_setting PIN_LAYER]

# Expand a port word into bit names
proc expand_port {word} {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$} $word -> name first last]} {
        set bits {}
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $word]} {
        return [list $word]
    }
    error "pins: cannot read the port '$word'"
}

# Read an offset from the edge's centre in um
proc edge_offset {text length} {
    if {[regexp {^(-?[0-9.]+)%$} $text -> percent]} {
        return [expr {$percent / 100.0 * $length}]
    }
    if {[string is double -strict $text]} {
        return $text
    }
    error "pins: cannot read the offset '$text'"
}

# Read the pin order into spans
set order_file [flow_setting PIN_ORDER_FILE]
set channel [open $order_file r]
set spans {}
set span {}
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "edge"} {
        if {[llength $words] != 4 || [lindex $words 1] ni {south north}} {
            error "pins: $order_file:$line_number: expected 'edge south|north FROM TO'"
        }
        if {[dict size $span]} {
            lappend spans $span
        }
        set span [dict create edge [lindex $words 1] from [lindex $words 2] to [lindex $words 3] ports {}]
        continue
    }
    if {![dict size $span]} {
        error "pins: $order_file:$line_number: ports before the first edge line"
    }
    foreach word $words {
        dict lappend span ports {*}[expand_port $word]
    }
}
close $channel
if {[dict size $span]} {
    lappend spans $span
}

# Place each span's pins evenly, west to east
array set placed {}
set count 0
foreach span $spans {
    set edge [dict get $span edge]
    set ports [dict get $span ports]
    set from [edge_offset [dict get $span from] $die_width]
    set to [edge_offset [dict get $span to] $die_width]
    if {$from == $to && [llength $ports] != 1} {
        error "pins: a span of no width holds [llength $ports] ports"
    }
    set step [expr {($to - $from) / double(max([llength $ports], 1))}]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set index 0
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "pins: $order_file names $port, which is no port of the design"
        }
        if {[info exists placed($port)]} {
            error "pins: $order_file names $port twice"
        }
        set x [expr {$die_width / 2.0 + $from + ($index + 0.5) * $step}]
        if {$from == $to} {
            set x [expr {$die_width / 2.0 + $from}]
        }
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        set placed($port) $edge
        incr index
        incr count
    }
}
flow_note "$count pins placed from $order_file"

# Check that every port has a pin
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists placed([$bterm getName])]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: $order_file leaves out [llength $missing] ports: [lrange $missing 0 9]"
}

# Check that the north pins lie in the centre gap
set gap_west 0
set gap_east [$die xMax]
foreach inst [$block getInsts] {
    if {![is_memory $inst]} {
        continue
    }
    set box [$inst getBBox]
    if {[group_of [$inst getName]] == 3} {
        set gap_west [expr {max($gap_west, [$box xMax])}]
    }
    if {[group_of [$inst getName]] == 4} {
        set gap_east [expr {min($gap_east, [$box xMin])}]
    }
}
foreach bterm [$block getBTerms] {
    if {![info exists placed([$bterm getName])] || $placed([$bterm getName]) ne "north"} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] < $gap_west || [$box xMax] > $gap_east} {
        error [format "pins: north pin %s at %.3f um lies outside the centre gap %.3f to %.3f um" [$bterm getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $gap_west] [ord::dbu_to_microns $gap_east]]
    }
}
flow_note [format "north pins within the centre gap %.3f to %.3f um" [ord::dbu_to_microns $gap_west] [ord::dbu_to_microns $gap_east]]

save_stage 3_pins
