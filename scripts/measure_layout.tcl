# Layout measurements

# Read the inputs
# MEASURE_DB: a database of the clock tree stage or later, on which hold
# repair has run; MEASURE_START_DB: the starting database, the synthesized
# netlist in the frozen outline before any repair; MEASURE_REPORT: the
# report to write. The layout tool holds one database at a time, so this
# script measures the starting database in a second run of itself, with
# MEASURE_PART set to start, and takes over that run's lines.
source flow/config.tcl
set part [expr {[info exists ::env(MEASURE_PART)] ? $::env(MEASURE_PART) : "final"}]
set passed 0
set failed 0
set report_lines {}

# Name the caps
# Starting utilization: 46% (Plan of bellis_xsch, section Sizes and
# margins), held to 44 to 48%. SLVT share of cells: at most 28%. Hold
# buffers: under 10% of the standard-cell area.
set start_target [dict get $flow_config CORE_UTILIZATION]
set start_least 44.0
set start_most 48.0
set slvt_cap 28.0
set hold_cap 10.0

# Name the hold buffers
# Hold repair names each buffer that it adds "hold" and a running number
# (hold39582). The other cells that the stages add are named rebuffer and
# remap with a number (setup repair), clkbuf_* and memory_clock_* (clock
# tree) and FILLER_* (fill); synthesis names cells by the path of their
# module instance (u_match._123_). Setup repair also adds hold buffers,
# named the same way, which the stages' own counts of hold cells leave out.
# The rule must match no cell of the starting database.
set hold_rule {^hold[0-9]+$}

# Name the prefix of the spare cells
# The SLVT and hold-buffer shares leave out every cell with the prefix:
# the spares are RVT cells of no function, which would move both shares.
# The utilization counts them, since they fill the core. The spare check,
# scripts/check_spares.tcl, proves that every prefixed cell has tied inputs
# and open outputs.
set spare_prefix spare_

# Print a line and keep it for the report
proc note {text} {
    global report_lines
    puts "measure: $text"
    lappend report_lines "measure: $text"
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

# Write the report and end with the outcome
proc finish {} {
    global passed failed report_lines part
    note "$passed passed, $failed failed"
    if {$part eq "final" && [info exists ::env(MEASURE_REPORT)] && $::env(MEASURE_REPORT) ne ""} {
        set channel [open $::env(MEASURE_REPORT) w]
        puts $channel [join $report_lines "\n"]
        close $channel
        puts "measure: report in $::env(MEASURE_REPORT)"
    }
    exit [expr {$failed > 0}]
}

# Convert database units to um and um2
proc um {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}
proc master_area {block master} {
    expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}
}

# Sort a cell master into macro, tap, spacer, logic or other
# The kit's LEF classes fill and decap cells alike as CORE SPACER, and
# taps and end caps as CORE WELLTAP.
proc cell_kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    set type [$master getType]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        return tap
    }
    if {$type eq "CORE_SPACER"} {
        return spacer
    }
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return logic
    }
    return other
}

# Sum the cells of each kind and the outline of the open database
proc outline_figures {} {
    set block [ord::get_db_block]
    set figures [dict create]
    foreach kind {macro tap spacer logic other} {
        dict set figures $kind count 0
        dict set figures $kind area 0.0
    }
    set other_types {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        dict with figures $kind {
            incr count
            set area [expr {$area + [master_area $block $master]}]
        }
        if {$kind eq "other"} {
            dict incr other_types [$master getType]
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    dict set figures other types $other_types
    dict set figures core [list [um $block [$core dx]] [um $block [$core dy]]]
    dict set figures die [list [um $block [$die dx]] [um $block [$die dy]]]
    return $figures
}

# Give the utilization in percent, or "" if it cannot be measured
# Logic cells, taps and macros fill the core; fill and decap cells do not.
proc utilization {figures} {
    lassign [dict get $figures core] width height
    if {$width * $height <= 0.0 || [dict get $figures logic count] == 0 || [dict get $figures other count] > 0} {
        return ""
    }
    set filled [expr {[dict get $figures logic area] + [dict get $figures tap area] + [dict get $figures macro area]}]
    expr {100.0 * $filled / ($width * $height)}
}

# Describe the figures of an outline
proc outline_text {figures} {
    lassign [dict get $figures core] core_width core_height
    lassign [dict get $figures die] die_width die_height
    set text [format "%d logic cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2 (%d fill and decap cells %.1f um2 left out); core %.3f x %.3f um = %.1f um2, die %.3f x %.3f um = %.1f um2" \
        [dict get $figures logic count] [dict get $figures logic area] \
        [dict get $figures tap count] [dict get $figures tap area] \
        [dict get $figures macro count] [dict get $figures macro area] \
        [dict get $figures spacer count] [dict get $figures spacer area] \
        $core_width $core_height [expr {$core_width * $core_height}] \
        $die_width $die_height [expr {$die_width * $die_height}]]
    if {[dict get $figures other count] > 0} {
        append text "; cells of classes not sorted: [dict get $figures other types]"
    }
    return $text
}

# Open a database and say which it is
proc open_database {path role} {
    puts "measure: reading $role database $path, written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
    read_db $path
    set block [ord::get_db_block]
    note "read $role database $path: block [$block getName], [llength [$block getInsts]] instances"
}

# ---------------------------------------------------------------- starting database

# Measure the starting database, in the second run
if {$part eq "start"} {
    set path $::env(MEASURE_START_DB)
    if {[catch {open_database $path starting} message]} {
        foreach item {utilization.start hold_buffers.start} {
            judge $item 0 "cannot be measured: $path could not be read: $message"
        }
        finish
    }

    # Check the starting utilization
    set figures [outline_figures]
    set start [utilization $figures]
    if {$start eq ""} {
        judge utilization.start 0 "cannot be measured: [outline_text $figures]"
    } else {
        judge utilization.start [expr {$start >= $start_least && $start <= $start_most}] \
            [format "%.2f%% of the core in %s, target %s%%, held to %.0f to %.0f%%: %s" \
                $start $path $start_target $start_least $start_most [outline_text $figures]]
    }

    # Check that the hold rule matches no synthesized cell
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $hold_rule [$inst getName]]} {
            lappend matches [$inst getName]
        }
    }
    judge hold_buffers.start [expr {[llength $matches] == 0}] \
        [string trim "[llength $matches] cells of the starting database match the hold rule $hold_rule [join [lrange $matches 0 4] {, }]"]
    finish
}

# ---------------------------------------------------------------- final database

# Check the inputs
foreach name {MEASURE_DB MEASURE_START_DB} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        judge setup 0 "$name names no file"
    }
}
if {$failed} {
    finish
}
note "measuring $::env(MEASURE_DB), with $::env(MEASURE_START_DB) as the starting database"

# Measure the starting database in a second run
# Its item lines count here; an item that it did not print has failed.
puts "measure: measuring $::env(MEASURE_START_DB) in a second run"
set ::env(MEASURE_PART) start
set status [catch {exec [info nameofexecutable] -threads [thread_count] -exit [info script] 2>@1} output]
unset ::env(MEASURE_PART)
set start_items {}
foreach line [split $output "\n"] {
    if {[regexp {^measure: (PASS|FAIL|INFO) ([^:]+): } $line -> verdict item]} {
        dict set start_items $item $verdict
        lappend report_lines $line
        puts $line
        if {$verdict eq "PASS"} {
            incr passed
        } elseif {$verdict eq "FAIL"} {
            incr failed
        }
    } elseif {[string match "measure: read *" $line]} {
        lappend report_lines $line
        puts $line
    }
}
foreach item {utilization.start hold_buffers.start} {
    if {![dict exists $start_items $item]} {
        judge $item 0 "the run on the starting database printed no result (exit status $status): [lrange [split [string trim $output] "\n"] end-4 end]"
    }
}

# Open the database to measure
if {[catch {open_database $::env(MEASURE_DB) measured} message]} {
    foreach item {utilization.final slvt hold_buffers} {
        judge $item 0 "cannot be measured: $::env(MEASURE_DB) could not be read: $message"
    }
    finish
}
set block [ord::get_db_block]

# Report the utilization, spare cells included
set figures [outline_figures]
set final [utilization $figures]
if {$final eq ""} {
    judge utilization.final 0 "cannot be measured: [outline_text $figures]"
} else {
    note [format "INFO utilization.final: %.2f%% of the core in %s: %s" $final $::env(MEASURE_DB) [outline_text $figures]]
}

# Count the SLVT cells among the logic cells, spare cells left out
set logic_count 0
set logic_area 0.0
set slvt_count 0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "logic"} {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + [master_area $block $master]}]
        continue
    }
    incr logic_count
    set logic_area [expr {$logic_area + [master_area $block $master]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
if {$logic_count == 0} {
    judge slvt 0 "cannot be measured: no logic cells in $::env(MEASURE_DB)"
} else {
    set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
    judge slvt [expr {$slvt_share <= $slvt_cap}] \
        [format "%d SLVT cells of %d logic cells, %.2f%%, at most %.0f%% (%d spare cells left out; the utilization counts their %.1f um2)" \
            $slvt_count $logic_count $slvt_share $slvt_cap $spare_count $spare_area]
}

# Find the hold buffers by their names
# Each must be a buffer of the kit (BUF or HB): any other cell would show
# that the rule has caught cells that hold repair did not add.
set hold_count 0
set hold_area 0.0
set hold_masters {}
set non_buffers {}
foreach inst [$block getInsts] {
    if {![regexp $hold_rule [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    if {[cell_kind $master] ne "logic" || ![regexp {^(BUF|HB)} [$master getName]]} {
        lappend non_buffers "[$inst getName] ([$master getName])"
        continue
    }
    incr hold_count
    set hold_area [expr {$hold_area + [master_area $block $master]}]
    dict incr hold_masters [$master getName]
}
set master_text {}
foreach {name count} [lsort -stride 2 -integer -index 1 -decreasing $hold_masters] {
    lappend master_text "$count $name"
}

# Check the hold-buffer share of the standard-cell area
# MEASURE_DB follows hold repair, so a rule that matches nothing there is
# wrong, or the database is not one that the measurement is for.
if {[llength $non_buffers] > 0} {
    judge hold_buffers 0 "[llength $non_buffers] cells that match $hold_rule are no buffers: [join [lrange $non_buffers 0 4] {, }]"
} elseif {$hold_count == 0 || $logic_area <= 0.0} {
    judge hold_buffers 0 "the rule $hold_rule matches nothing in $::env(MEASURE_DB), which should follow hold repair ([format %.1f $logic_area] um2 of logic cells)"
} else {
    set hold_share [expr {100.0 * $hold_area / $logic_area}]
    judge hold_buffers [expr {$hold_share < $hold_cap}] \
        [format "%d cells named by %s (%s), %.1f um2 of %.1f um2 of standard cells without the spares, %.2f%%, under %.0f%%" \
            $hold_count $hold_rule [join $master_text ", "] $hold_area $logic_area $hold_share $hold_cap]
}

finish
