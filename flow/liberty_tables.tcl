# Edit the tables of a Liberty file's groups as text

# Find the index of the brace that closes the group opened at an index
proc liberty_group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "liberty: the group at character $open does not close"
}

# List the groups of one kind directly inside a text
# kind is a pattern such as {pin\s*\(\s*"?([^")]+)"?\s*\)}; returns a list
# of {OPEN CLOSE NAME}, NAME from the pattern's first group if it has one.
proc liberty_groups {text kind} {
    set found {}
    set start 0
    while {[regexp -indices -start $start "$kind\\s*\\\{" $text match name]} {
        set open [lindex $match 1]
        set close [liberty_group_end $text $open]
        set label [expr {[lindex $name 0] >= 0 ? [string range $text {*}$name] : ""}]
        lappend found [list $open $close $label]
        set start [expr {$close + 1}]
    }
    return $found
}

# Add a number to every value of the tables of one kind inside a group
# kind: cell_rise, rise_constraint and so on. Returns {TEXT COUNT}.
proc liberty_shift_tables {group kind delta} {
    set count 0
    set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
    foreach table [lreverse [liberty_groups $group "\\m${kind}\\s*\\(\[^)\]*\\)"]] {
        lassign $table open close
        set body [string range $group $open $close]
        if {![regexp -indices {values\s*\(([^)]*)\)} $body -> span]} {
            error "liberty: a $kind table without values"
        }
        set values [string range $body {*}$span]
        set shifted ""
        set at 0
        foreach match [regexp -all -inline -indices -- $number $values] {
            lassign $match first last
            append shifted [string range $values $at [expr {$first - 1}]]
            append shifted [format %.4f [expr {[string range $values $first $last] + $delta}]]
            set at [expr {$last + 1}]
            incr count
        }
        append shifted [string range $values $at end]
        set body [string replace $body {*}$span $shifted]
        set group [string replace $group $open $close $body]
    }
    return [list $group $count]
}

# Read a timing group's type and whether it holds an sdf_cond
proc liberty_timing_kind {timing} {
    if {![regexp {timing_type\s*:\s*"?([a-z_]+)"?\s*;} $timing -> type]} {
        set type combinational
    }
    if {![regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $timing -> related]} {
        set related ""
    }
    return [list $type $related [regexp {sdf_cond\s*:} $timing]]
}
