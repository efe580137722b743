# Clock report of a layout at SS, TT and FF, with its targets

# Read the inputs
# CLOCK_DB: the routed database; CLOCK_REPORT: the report to write. The
# script times each corner in a session of its own (a second run of itself
# with CLOCK_CORNER set), since with several corners loaded the timer can
# mix their latencies, and judges the figures of all three here.
# Arrivals are those of the rising clock edge at the clock pins, from the
# clk port, midway between early and late, on the extracted wires of the
# layout, in ps.
set flow_stage clock
source flow/common.tcl
source flow/corners.tcl
source flow/views_common.tcl
set corners {SS TT FF}

# Name the targets
# Clock skew at most 80 ps over flops and memory clock pins, insertion
# delay at most 350 ps, port registers within 30 ps of the flop mean (Plan
# of bellis_xsch, section Clock and scan). Each of the eight group tiles
# holds three memories, one of each type.
set skew_limit 80.0
set insertion_limit 350.0
set port_limit 30.0

# Name the prefix of the spare cells
# Spare flops have their clock pin tied low, so no clock reaches them, and
# the count of registers leaves them out. The spare check,
# scripts/check_spares.tcl, proves that every prefixed cell has tied
# inputs and open outputs.
set spare_prefix spare_

# ---------------------------------------------------------------- one corner

# Time one corner and print its figures
# Each line 'figure CORNER KIND NAME COUNT LEAST LARGEST MEAN' gives a set
# of clock pins; the parent reads nothing else.
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
    set corner $::env(CLOCK_CORNER)
    set lower [string tolower $corner]
    if {$corner ni $corners} {
        error "clock: CLOCK_CORNER is '$corner', not one of $corners"
    }

    # Read the corner's libraries, the memories' typical view last
    read_corner_libraries $corner

    # Read the layout and its functional constraints, and extract the wires
    read_db $::env(CLOCK_DB)
    set ::clock_tree_built 1
    read_constraints
    set_wire_values
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

    # Print the figures of a set of pins
    proc print_figures {kind name pins} {
        global corner lower
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin $lower]
            if {$time eq ""} {
                error "clock: [get_full_name $pin] has no rising clock arrival at $corner"
            }
            lappend times $time
        }
        if {![llength $times]} {
            error "clock: no clock pin among the $kind $name"
        }
        puts [format "figure %s %s %s %d %.2f %.2f %.2f" $corner $kind $name {*}[arrival_figures $times]]
    }

    # Flops: every rising-edge register but the memories and the spares
    set register_count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni $memory_masters && ![string match $spare_prefix* [get_full_name [$pin instance]]]} {
            incr register_count
        }
    }
    set flop_pins [flop_clock_pins]
    if {$register_count != [llength $flop_pins]} {
        error "clock: [expr {$register_count - [llength $flop_pins]}] of $register_count flops are not clocked by the rising edge of clk"
    }
    print_figures flops all $flop_pins

    # Memories: all, by group tile and by macro type
    set by_group [dict create]
    set by_type [dict create]
    set memory_pins {}
    foreach entry [memory_clock_pins] {
        lassign $entry inst iterm
        set name [string map {\\ {}} [$inst getName]]
        set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            error "clock: the timer knows no pin $name/[[$iterm getMTerm] getName]"
        }
        dict lappend by_group [group_of $name] $pin
        dict lappend by_type [[$inst getMaster] getName] $pin
        dict set group_members [group_of $name] $name [[$inst getMaster] getName]
        lappend memory_pins $pin
    }
    print_figures memories all $memory_pins
    foreach group [lsort -integer [dict keys $by_group]] {
        print_figures group g$group [dict get $by_group $group]
        puts "members $corner g$group [lsort [dict values [dict get $group_members $group]]]"
    }
    foreach type [lsort [dict keys $by_type]] {
        print_figures type $type [dict get $by_type $type]
    }

    # Port registers, and the one farthest from the flop mean
    set port_pins [port_register_clock_pins]
    print_figures ports all $port_pins
    set mean [lindex [arrival_figures [lmap pin $flop_pins { clock_arrival $pin $lower }]] 3]
    set farthest ""
    set offset 0.0
    foreach pin $port_pins {
        set time [clock_arrival $pin $lower]
        if {abs($time - $mean) > abs($offset)} {
            set offset [expr {$time - $mean}]
            set farthest [get_full_name $pin]
        }
    }
    puts [format "farthest %s %s %.2f" $corner $farthest $offset]
    exit 0
}

# ---------------------------------------------------------------- all corners

set passed 0
set failed 0
set report_lines {}

# Print a line and keep it for the report
proc note {text} {
    global report_lines
    puts "clock: $text"
    lappend report_lines $text
}

# Record one item's outcome
proc judge {item ok text} {
    global passed failed
    if {$ok} {
        incr passed
        note "PASS $item: $text"
    } else {
        incr failed
        note "FAIL $item: $text"
    }
}

# Check the inputs
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : ""}]
if {$database eq "" || ![file isfile $database]} {
    judge setup 0 "CLOCK_DB names no file: '$database'"
    puts "clock: $passed passed, $failed failed"
    exit 1
}
note "clock report of $database, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
note "arrivals in ps of the rising clock edge at the clock pins from the clk port, midway between early and late, extracted wires, each corner in a session of its own"

# Time each corner in a second run of this script
foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set status [catch {exec [info nameofexecutable] -threads [thread_count] -exit [info script] 2>@1} output]
    unset ::env(CLOCK_CORNER)
    set figures [dict create]
    set members [dict create]
    set farthest {}
    foreach line [split $output "\n"] {
        if {[regexp {^figure (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> line_corner kind name count least largest mean]} {
            dict set figures $kind $name [list $count $least $largest $mean]
        } elseif {[regexp {^members (\S+) (\S+) (.*)$} $line -> line_corner group masters]} {
            dict set members $group $masters
        } elseif {[regexp {^farthest (\S+) (\S+) (\S+)$} $line -> line_corner pin offset]} {
            set farthest [list $pin $offset]
        }
    }
    note ""
    note "corner $corner"
    if {$status || ![dict exists $figures flops all] || ![dict exists $figures memories all] || ![dict exists $figures ports all] || ![llength $farthest]} {
        set tail [lrange [split [string trim $output] "\n"] end-3 end]
        foreach item [list skew.$corner insertion.$corner ports.$corner] {
            judge $item 0 "the session at $corner gave no figures (exit status $status): [join $tail { | }]"
        }
        continue
    }

    # Flops, memory groups and types, port registers
    lassign [dict get $figures flops all] count flop_least flop_largest flop_mean
    note [format "  flops: %d clock pins, insertion %.1f to %.1f, mean %.1f, skew %.1f" $count $flop_least $flop_largest $flop_mean [expr {$flop_largest - $flop_least}]]
    set groups [lsort -dictionary [dict keys [dict get $figures group]]]
    foreach group $groups {
        lassign [dict get $figures group $group] count least largest mean
        note [format "  memory group %s (%s): %d clock pins, insertion %.1f to %.1f, mean %.1f (%+.1f from the flop mean), skew %.1f" \
            $group [join [dict get $members $group] ", "] $count $least $largest $mean [expr {$mean - $flop_mean}] [expr {$largest - $least}]]
    }
    foreach type [lsort [dict keys [dict get $figures type]]] {
        lassign [dict get $figures type $type] count least largest mean
        note [format "  memories %s: %d clock pins, insertion %.1f to %.1f, mean %.1f (%+.1f from the flop mean)" \
            $type $count $least $largest $mean [expr {$mean - $flop_mean}]]
    }
    lassign [dict get $figures memories all] memory_count memory_least memory_largest memory_mean
    lassign [dict get $figures ports all] port_count port_least port_largest port_mean
    note [format "  port registers: %d clock pins, insertion %.1f to %.1f, mean %.1f (%+.1f from the flop mean)" \
        $port_count $port_least $port_largest $port_mean [expr {$port_mean - $flop_mean}]]

    # Judge the corner
    set least [expr {min($flop_least, $memory_least)}]
    set largest [expr {max($flop_largest, $memory_largest)}]
    judge skew.$corner [expr {$largest - $least <= $skew_limit}] \
        [format "%.1f ps over flops and memory clock pins (%.1f to %.1f), at most %.0f" [expr {$largest - $least}] $least $largest $skew_limit]
    judge insertion.$corner [expr {$largest <= $insertion_limit}] \
        [format "latest clock pin at %.1f ps, at most %.0f" $largest $insertion_limit]
    lassign $farthest pin offset
    judge ports.$corner [expr {abs($offset) <= $port_limit}] \
        [format "port registers %+.1f to %+.1f ps from the flop mean %.1f, farthest %s at %+.1f, within %.0f" \
            [expr {$port_least - $flop_mean}] [expr {$port_largest - $flop_mean}] $flop_mean $pin $offset $port_limit]
    set wrong {}
    foreach group $groups {
        if {[dict get $members $group] ne [lsort $memory_masters]} {
            lappend wrong "$group holds [dict get $members $group]"
        }
    }
    judge groups.$corner [expr {[llength $groups] == 8 && [lsearch $groups g-1] < 0 && ![llength $wrong]}] \
        "[llength $groups] memory groups ([join $groups { }]), each of [join $memory_masters {, }][expr {[llength $wrong] ? ", but [join $wrong {; }]" : ""}]"
}

# Write the report and end with the outcome
note ""
note "$passed passed, $failed failed"
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set channel [open $::env(CLOCK_REPORT) w]
    puts $channel [join $report_lines "\n"]
    close $channel
    puts "clock: report in $::env(CLOCK_REPORT)"
}
exit [expr {$failed > 0}]
