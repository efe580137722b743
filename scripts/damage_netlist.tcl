# Damaged copy of the layout netlist

# Read the arguments
# KIND gate swaps two inputs of the AND-OR or OR-AND cell that drives the D
# pin of the first scan flop with such a driver; KIND flops swaps the D nets
# of the first two scan flops with unlike D nets; spare cells are never
# picked. Either changes what the registers hold, so the equivalence check
# of the copy must fail. REGISTERS gets the names of the flops whose D pin
# sees the fault, one a line.
if {[llength $argv] != 4 || [lindex $argv 1] ni {gate flops lead_hold}} {
    puts stderr "usage: tclsh scripts/damage_netlist.tcl NETLIST gate|flops|lead_hold DAMAGED REGISTERS"
    exit 2
}
lassign $argv netlist kind damaged registers_file
if {![file isfile $netlist]} {
    puts stderr "damage: no netlist $netlist"
    exit 1
}
puts "damage: reading $netlist"

# Split the netlist into statements
# The layout netlist ends each statement with a semicolon at the end of a
# line; joining the pieces again gives back the file unchanged.
set channel [open $netlist r]
set text [read $channel]
close $channel
if {[string first \x01 $text] >= 0} {
    puts stderr "damage: $netlist holds a control character that the split needs"
    exit 1
}
set statements [split [string map [list ";\n" \x01] $text] \x01]
unset text

# Read the pins of one cell statement
# Returns master, instance name and a dictionary of pin to net, or nothing
# for a statement that is not a cell. A net keeps its spaces: an escaped
# name ends at the space that follows it.
proc read_cell {statement} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
        return {}
    }
    if {$master in {module input output inout wire assign}} {
        return {}
    }
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $body] {
        dict set pins $pin $net
    }
    return [list $master [string trim $name] $pins]
}

# Set the net of one pin in a cell statement
proc set_pin_net {statement pin net} {
    set pattern "\\.${pin}\\(\[^()\]*\\)"
    set replacement ".${pin}([string map {\\ \\\\ & \\&} $net])"
    if {[regsub -- $pattern $statement $replacement result] != 1} {
        error "damage: pin $pin not found once in: $statement"
    }
    return $result
}

# Index the scan flops and the drivers of AND-OR and OR-AND cells
# Spare cells are left out by their prefix: the plan's, which
# scripts/check_spares.tcl proves to name cells whose inputs are tied and
# whose outputs are open. The equivalence check drops such cells from its
# copy, so a fault in one would change nothing that it compares.
set spare_prefix spare_
set flops {}
set drivers [dict create]
set spares 0
set index 0
foreach statement $statements {
    set cell [read_cell $statement]
    if {[llength $cell]} {
        lassign $cell master name pins
        if {[string match $spare_prefix* [string trimleft $name \\]]} {
            incr spares
        } elseif {[string match SDFH* $master] && [dict exists $pins D]} {
            lappend flops [list $index $name [dict get $pins D]]
        } elseif {[regexp {^(AO21|OA21)x} $master] && [dict exists $pins Y]} {
            dict set drivers [dict get $pins Y] [list $index $name $master $pins]
        }
    }
    incr index
}
puts "damage: [llength $flops] scan flops, [dict size $drivers] nets driven by AO21 or OA21 cells, $spares cells with the prefix $spare_prefix left out"
if {![llength $flops]} {
    puts stderr "damage: $netlist has no scan flops"
    exit 1
}

# Swap two inputs of one gate before a flop
# A1 and B of AO21 and OA21 are not interchangeable: AO21 gives
# A1 & A2 | B, OA21 gives (A1 | A2) & B.
set done 0
if {$kind eq "gate"} {
    foreach flop $flops {
        lassign $flop flop_index flop_name data_net
        if {![dict exists $drivers $data_net]} {
            continue
        }
        lassign [dict get $drivers $data_net] cell_index cell_name master pins
        set first_net [dict get $pins A1]
        set second_net [dict get $pins B]
        if {$first_net eq $second_net} {
            continue
        }
        set statement [lindex $statements $cell_index]
        set statement [set_pin_net $statement A1 $second_net]
        set statement [set_pin_net $statement B $first_net]
        lset statements $cell_index $statement
        puts "damage: pins A1 and B of $cell_name ($master) swapped; it drives D of $flop_name"
        set damaged_flops [list $flop_name]
        set done 1
        break
    }
}

# Swap the D nets of two flops
if {$kind eq "flops"} {
    lassign [lindex $flops 0] first_index first_name first_net
    foreach flop [lrange $flops 1 end] {
        lassign $flop second_index second_name second_net
        if {$second_net eq $first_net} {
            continue
        }
        lset statements $first_index [set_pin_net [lindex $statements $first_index] D $second_net]
        lset statements $second_index [set_pin_net [lindex $statements $second_index] D $first_net]
        puts "damage: D nets of $first_name and $second_name swapped"
        set damaged_flops [list $first_name $second_name]
        set done 1
        break
    }
}
# Tie low the D pin of the LEAD_HOLD flop
if {$kind eq "lead_hold"} {
    set matches [lsearch -all -inline -glob -index 1 $flops {\\u_ahb.ctrl_lead_hold*}]
    if {[llength $matches] != 1} {
        puts stderr "damage: [llength $matches] flops named u_ahb.ctrl_lead_hold*, not one"
        exit 1
    }
    lassign [lindex $matches 0] flop_index flop_name data_net
    lset statements $flop_index [set_pin_net [lindex $statements $flop_index] D "1'b0"]
    puts "damage: D pin of $flop_name tied low, was $data_net"
    set damaged_flops [list $flop_name]
    set done 1
}
if {!$done} {
    puts stderr "damage: no place for a $kind fault in $netlist"
    exit 1
}

# Write the damaged copy
file mkdir [file dirname $damaged]
set channel [open $damaged w]
puts -nonewline $channel [join $statements ";\n"]
close $channel
puts "damage: wrote $damaged"

# List the damaged flops without the escape of their names
set channel [open $registers_file w]
foreach name $damaged_flops {
    puts $channel [string trimleft $name \\]
}
close $channel
puts "damage: listed the damaged flops in $registers_file"
