# Write a damaged copy of a Liberty model: one clock-to-output arc faster

# usage: tclsh scripts/damage_model.tcl MODEL_LIB PS DAMAGED_LIB ?PORTS?
# The first output pin, in the order of the file, whose name matches the
# glob pattern PORTS (any output unless given) and that has a rising_edge
# arc from clk gets every value of the cell_rise and cell_fall tables of
# its arcs from clk, early and late, lowered by PS. Prints 'damage:
# clock-to-output arc of PORT made PS ps faster (N values)', which make
# model-fault reads to find the port.
set usage "usage: tclsh scripts/damage_model.tcl MODEL_LIB PS DAMAGED_LIB ?PORTS?"
if {[llength $argv] ni {3 4}} {
    puts stderr $usage
    exit 2
}
lassign $argv source faster target ports
if {$ports eq ""} {
    set ports *
}
if {![string is double -strict $faster] || $faster <= 0} {
    puts stderr "damage: '$faster' is not a positive number of ps"
    exit 2
}
source [file join [file dirname [info script]] .. flow liberty_tables.tcl]
set channel [open $source r]
set text [read $channel]
close $channel

# Walk the pin groups to the first output of the pattern with a clock-to-output arc
set damaged ""
foreach pin [liberty_groups $text {\mpin\s*\(\s*"?([^")]+)"?\s*\)}] {
    lassign $pin open close name
    set group [string range $text $open $close]
    if {![string match $ports $name] || ![regexp {direction\s*:\s*output\s*;} $group]} {
        continue
    }
    set count 0
    foreach timing [lreverse [liberty_groups $group {\mtiming\s*\(\s*\)}]] {
        lassign $timing timing_open timing_close
        set body [string range $group $timing_open $timing_close]
        lassign [liberty_timing_kind $body] type related early
        if {$type ne "rising_edge" || $related ne "clk"} {
            continue
        }
        foreach table {cell_rise cell_fall} {
            lassign [liberty_shift_tables $body $table [expr {-$faster}]] body lowered
            incr count $lowered
        }
        set group [string replace $group $timing_open $timing_close $body]
    }
    if {$count} {
        set text [string replace $text $open $close $group]
        set damaged $name
        puts "damage: clock-to-output arc of $name made $faster ps faster ($count values)"
        break
    }
}
if {$damaged eq ""} {
    puts stderr "damage: no output pin matching $ports with a rising_edge arc from clk in $source"
    exit 1
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "damage: wrote $target"
