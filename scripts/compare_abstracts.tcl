# Compare the outline and pins of two abstracts of the block

# Read the arguments
# usage: tclsh scripts/compare_abstracts.tcl REFERENCE_LEF LEF
# A layout changed in metal only must keep the abstract of the layout it
# started from: the macro's size, origin and foreign reference, and each
# pin's direction, use, layers and shapes. Obstructions follow the wiring
# and are not compared. Prints one PASS or FAIL line for the outline and
# one for the pins, and exits 1 if either fails.
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/compare_abstracts.tcl REFERENCE_LEF LEF"
    exit 2
}
lassign $argv reference_file lef_file

# Read one abstract: the outline statements and the text of each pin
# The pin text is its statements with white space made single, in order.
proc read_abstract {file} {
    if {![file isfile $file]} {
        puts "abstract: FAIL setup: $file does not exist"
        exit 1
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set outline {}
    set pins [dict create]
    set pin ""
    set macros 0
    foreach line [split $text \n] {
        set line [string trim [regsub -all {\s+} $line " "]]
        if {$pin ne ""} {
            if {$line eq "END $pin"} {
                set pin ""
            } else {
                dict append pins $pin "$line\n"
            }
            continue
        }
        if {[regexp {^MACRO (\S+)$} $line -> name]} {
            incr macros
            lappend outline $line
        } elseif {[regexp {^(FOREIGN|ORIGIN|SIZE|CLASS|SYMMETRY|SITE) } $line]} {
            lappend outline $line
        } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
            if {[dict exists $pins $pin]} {
                puts "abstract: FAIL setup: $file has the pin $pin twice"
                exit 1
            }
            dict set pins $pin ""
        }
    }
    if {$macros != 1 || [dict size $pins] == 0} {
        puts "abstract: FAIL setup: $file has $macros macros and [dict size $pins] pins, not one macro with pins"
        exit 1
    }
    return [list $outline $pins]
}

lassign [read_abstract $reference_file] reference_outline reference_pins
lassign [read_abstract $lef_file] outline pins
set failed 0

# Compare the outline statements
if {$outline eq $reference_outline} {
    puts "abstract: PASS equal.outline: [join $outline {; }], as in $reference_file"
} else {
    incr failed
    puts "abstract: FAIL equal.outline: [join $outline {; }] against [join $reference_outline {; }] in $reference_file"
}

# Compare the pins: the same names, each with the same text
set differ {}
foreach name [lsort [dict keys $reference_pins]] {
    if {![dict exists $pins $name]} {
        lappend differ "$name missing"
    } elseif {[dict get $pins $name] ne [dict get $reference_pins $name]} {
        lappend differ "$name differs"
    }
}
foreach name [lsort [dict keys $pins]] {
    if {![dict exists $reference_pins $name]} {
        lappend differ "$name added"
    }
}
if {![llength $differ]} {
    puts "abstract: PASS equal.pins: [dict size $pins] pins, each with the direction, use, layers and shapes of $reference_file"
} else {
    incr failed
    puts "abstract: FAIL equal.pins: [llength $differ] of [dict size $reference_pins] pins: [join [lrange $differ 0 4] {; }][expr {[llength $differ] > 5 ? "; ..." : ""}]"
}
puts "abstract: [expr {2 - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
