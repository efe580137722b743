# Drop of the unread cells of a flat netlist

# This file holds procedures on text alone: the Liberty files of the
# libraries and the Verilog text of a flat netlist of their cells. It reads
# the cells of the libraries (the scan flops and the direction of each pin)
# and drops from a netlist every cell whose outputs drive nothing that is
# kept, with the wires left unused. The layout equivalence scripts source it
# to take the spare cells (flow/spares.tcl) out of their copy of a layout
# netlist: tie cells and gates and flops whose inputs are all on the tie
# nets and whose outputs are open, which the synthesized netlist and the
# RTL lack. The drop finds them by connectivity alone; a prefix only names
# the cells that must all go, so that a spare that a kept cell reads stops
# the copy. scripts/check_spares.tcl holds the final layout's spares to
# tied inputs and open outputs. A layout changed in metal from spares
# lists the cells it took in the file that the environment's SPARES_USED
# names (a spare's former name and its name now on each line): those that
# still carry the prefix are logic, and stay.

# Read the cells of the libraries
# A scan flop is a cell whose flip-flop takes its next state from both the
# scan enable and the scan input pin. The direction of each pin (or bus) of
# each cell is the first 'direction' of its group, before the next pin.
# Returns the sorted scan flops and a dictionary cell -> pin -> direction.
proc read_library {file} {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
        set data [zlib gunzip $data]
    }
    return $data
}
proc read_library_cells {libraries enable_pin input_pin} {
    set cells {}
    set directions [dict create]
    foreach library $libraries {
        set text [read_library $library]
        set starts [regexp -all -indices -inline {\ncell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)|\n\s+cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
        lappend starts [list [string length $text] [string length $text]]
        for {set index 0} {$index < [llength $starts] - 1} {incr index} {
            set first [lindex $starts $index 0]
            set last [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]
            set body [string range $text $first $last]
            if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $body -> cell]} {
                continue
            }
            set pin_starts [regexp -all -indices -inline {\m(?:pin|bus)\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)\s*\{} $body]
            lappend pin_starts [list [string length $body] [string length $body]]
            for {set pin_index 0} {$pin_index < [llength $pin_starts] - 1} {incr pin_index} {
                set group [string range $body [lindex $pin_starts $pin_index 0] [expr {[lindex $pin_starts [expr {$pin_index + 1}] 0] - 1}]]
                if {[regexp {^(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $group -> pin]
                        && [regexp {\mdirection\s*:\s*"?([a-z]+)} $group -> direction]} {
                    dict set directions $cell $pin $direction
                }
            }
            if {![regexp {\mff\s*\([^)]*\)\s*\{[^\}]*next_state\s*:\s*"([^"]*)"} $body -> next_state]} {
                continue
            }
            if {[regexp "\\m$enable_pin\\M" $next_state] && [regexp "\\m$input_pin\\M" $next_state]} {
                lappend cells $cell
            }
        }
    }
    return [list [lsort -unique $cells] $directions]
}

# Drop the cells whose outputs drive nothing that is kept
# A cell goes when no kept cell and no output port reads any net that it
# drives, and nothing else: first the cells whose outputs are all open,
# then each cell whose nets only cells already dropped read (the tie cells
# of the spares), until none is left. A cell without an output pin stays.
# A wire then left with no kept connection goes with them; the ports stay.
# Pin directions come from the libraries: a cell or pin that they lack
# stops the copy. Any dropped cell without the spare prefix is counted
# apart; any cell with the prefix that stays fails the copy, naming the
# net and the kept reader. Returns the text, the number of cells dropped,
# how many of them carry the prefix, the number of wires dropped and the
# names of the dropped cells without the prefix.
proc drop_unread_cells {text directions prefix} {
    # Nets read outside the cells: output ports and the nets of assignments
    set outside [dict create]
    foreach {match names} [regexp -all -inline {\n\s*(?:output|inout)\s*(?:\[\d+:\d+\]\s*)?([^;]*);} $text] {
        foreach name [split $names ,] {
            dict set outside [string trim $name] port
        }
    }
    foreach {match body} [regexp -all -inline {\n\s*assign\s+([^;]*);} $text] {
        foreach name [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*} $body] {
            dict set outside $name assignment
        }
    }

    # Name the buses: a cell pin that reads a whole bus or a part of it
    # stops the copy, since its bits would not meet their drivers
    set buses [dict create]
    foreach {match names} [regexp -all -inline {\n\s*(?:wire|input|output|inout)\s*\[\d+:\d+\]\s*([^;]*);} $text] {
        foreach name [split $names ,] {
            dict set buses [string trim $name] 1
        }
    }

    # Read each cell statement: its span, name, nets driven and nets read
    set cells {}
    set has_output [dict create]
    set readers [dict create]
    set drivers [dict create]
    set position 0
    set pattern {\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
    foreach {match master_range name_range} [regexp -all -indices -inline $pattern $text] {
        set master [string range $text {*}$master_range]
        if {[lindex $match 0] < $position || $master in {module input output inout wire assign}} {
            continue
        }
        set name [string range $text {*}$name_range]
        set close [string first ";" $text [lindex $match 1]]
        if {$close < 0} {
            error "the statement of $name has no end"
        }
        set position $close
        if {![dict exists $directions $master]} {
            error "$name: the libraries have no cell $master"
        }
        set index [llength $cells]
        set driven {}
        set read {}
        foreach {pin_match pin connection} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^()]*)\)} [string range $text [lindex $match 1] $close]] {
            if {![dict exists $directions $master $pin]} {
                error "$name: the libraries give $master no pin $pin"
            }
            set output [expr {[dict get $directions $master $pin] eq "output"}]
            foreach net [split [string trim $connection " \t\n\{\}"] ,] {
                set net [string trim $net]
                if {$net eq "" || [regexp {^[0-9]*'[bBhHdDoO]} $net]} {
                    continue
                }
                if {[dict exists $buses $net] || [regexp {\[\d+:\d+\]$} $net]} {
                    error "$name: pin $pin takes the bus $net, not bit by bit"
                }
                if {$output} {
                    lappend driven $net
                    dict lappend drivers $net $index
                } else {
                    lappend read $net
                    dict lappend readers $net $index
                }
            }
        }
        if {![dict exists $has_output $master]} {
            dict set has_output $master [expr {"output" in [dict values [dict get $directions $master]]}]
        }
        lappend cells [list [lindex $match 0] $close $name [lsort -unique $driven] [lsort -unique $read] [dict get $has_output $master]]
    }

    # Count the reads of each cell's nets: by other cells, or from outside
    set reads {}
    set queue {}
    set index 0
    foreach cell $cells {
        lassign $cell first close name driven read output
        set count [expr {$output ? 0 : 1}]
        foreach net $driven {
            regexp {^[^\[]+} $net base
            if {[dict exists $outside $net] || [dict exists $outside $base]} {
                incr count
            }
            if {[dict exists $readers $net]} {
                incr count [llength [lsearch -all -exact -not [dict get $readers $net] $index]]
            }
        }
        lappend reads $count
        if {$count == 0} {
            lappend queue $index
        }
        incr index
    }

    # Drop the unread cells; each takes one read from the drivers of its nets
    set dropped [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue index]
        if {[dict exists $dropped $index]} {
            continue
        }
        dict set dropped $index 1
        foreach net [lindex $cells $index 4] {
            if {![dict exists $drivers $net]} {
                continue
            }
            set count [llength [lsearch -all -exact [dict get $readers $net] $index]]
            foreach driver [lsort -unique [dict get $drivers $net]] {
                if {$driver == $index} {
                    continue
                }
                lset reads $driver [expr {[lindex $reads $driver] - $count}]
                if {[lindex $reads $driver] == 0} {
                    lappend queue $driver
                }
            }
        }
    }

    # Read the spares that a change took, which stay as logic
    set taken [dict create]
    if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
        set channel [open $::env(SPARES_USED) r]
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 2} {
                dict set taken [lindex $line 1] 1
            } elseif {[string trim $line] ne ""} {
                close $channel
                error "SPARES_USED line '$line' is not a former name and a name now"
            }
        }
        close $channel
    }

    # Refuse a spare that stays: name a net of it that a kept cell reads
    set kept_spares {}
    set index 0
    foreach cell $cells {
        lassign $cell first close name driven read output
        if {[string match $prefix* [string trimleft $name \\]] && ![dict exists $dropped $index]
                && ![dict exists $taken [string trimleft $name \\]]} {
            set reason [expr {$output ? "nothing read" : "no output pin"}]
            foreach net $driven {
                regexp {^[^\[]+} $net base
                if {[dict exists $outside $net] || [dict exists $outside $base]} {
                    set reason "$net, read by the [expr {[dict exists $outside $net] ? [dict get $outside $net] : [dict get $outside $base]}] $base"
                    break
                }
                set kept_reader ""
                if {[dict exists $readers $net]} {
                    foreach reader [dict get $readers $net] {
                        if {$reader != $index && ![dict exists $dropped $reader]} {
                            set kept_reader [lindex $cells $reader 2]
                            break
                        }
                    }
                }
                if {$kept_reader ne ""} {
                    set reason "$net, read by the kept cell $kept_reader"
                    break
                }
            }
            lappend kept_spares "$name drives $reason"
        }
        incr index
    }
    if {[llength $kept_spares]} {
        error "[llength $kept_spares] cells with the spare prefix $prefix drive what kept cells read: [join [lrange $kept_spares 0 4] {; }][expr {[llength $kept_spares] > 5 ? " ..." : ""}]"
    }

    # Find the wires that only dropped cells touched
    set spans {}
    set dropped_nets [dict create]
    set others {}
    foreach index [dict keys $dropped] {
        lassign [lindex $cells $index] first close name driven read
        lappend spans [list $first $close]
        if {![string match $prefix* [string trimleft $name \\]]} {
            lappend others [string trimleft $name \\]
        }
        foreach net [concat $driven $read] {
            dict set dropped_nets $net 1
        }
    }
    set unused [dict create]
    foreach net [dict keys $dropped_nets] {
        regexp {^[^\[]+} $net base
        if {[dict exists $outside $net] || [dict exists $outside $base]} {
            continue
        }
        set kept 0
        foreach users [list [expr {[dict exists $readers $net] ? [dict get $readers $net] : {}}] \
                [expr {[dict exists $drivers $net] ? [dict get $drivers $net] : {}}]] {
            foreach user $users {
                if {![dict exists $dropped $user]} {
                    set kept 1
                    break
                }
            }
        }
        if {!$kept} {
            dict set unused $net 1
        }
    }
    set wires 0
    if {[dict size $unused]} {
        foreach {match name_range} [regexp -all -indices -inline {\n[ \t]*wire\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;} $text] {
            if {[dict exists $unused [string range $text {*}$name_range]]} {
                lappend spans $match
                incr wires
            }
        }
    }

    # Write the text without the dropped statements
    set pieces {}
    set position 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span first last
        lappend pieces [string range $text $position [expr {$first - 1}]]
        set position [expr {$last + 1}]
    }
    lappend pieces [string range $text $position end]
    return [list [join $pieces ""] [dict size $dropped] [expr {[dict size $dropped] - [llength $others]}] $wires $others]
}
