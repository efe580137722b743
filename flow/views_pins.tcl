# Hand-off timing model of one corner and mode: the written model brought
# to the flat netlist's port margins at its pins

# The top times the model with each input pin a lumped capacitance, while
# the routed net's resistance shields part of it from the top's driver,
# and the model's tables read the slew at the pin, not along the net: with
# the limits' port driver the model read up to 3.6 ps better hold at some
# inputs than flat timing, and a tenth of a picosecond at outputs (Plan of
# bellis_xsch, section Timing models). flow/views.tcl wrote the raw model
# of the mode and the flat netlist's port margins with that driver at every
# input, derated, without uncertainty (the margins file), both in the
# folder work/ of the views. This session times the raw model as the top's
# only cell under the top's constraints of the same mode and period
# without uncertainty (drivers, loads and derates as
# constraints/bellis_xsch_top_check.sdc sets them; the margins file names
# the mode and period), and where the model reads the more optimistic,
# moves its arcs by the difference:
#   - an input's hold or setup checks of a rising or falling input rise,
#   - an output's early clock-to-output arcs fall, its late ones rise.
# Where the model reads the more pessimistic it stays as it is. Each corner
# and mode runs in a session of its own (VIEW_CORNER, VIEW_MODE).
set flow_stage views_pins
source flow/common.tcl
source flow/views_common.tcl
source flow/liberty_tables.tcl
set corner [string toupper [flow_setting VIEW_CORNER]]
if {$corner ni {SS TT FF}} {
    error "flow: VIEW_CORNER is '$corner', not SS, TT or FF"
}
set mode [flow_setting VIEW_MODE]
if {$mode ni {func shift}} {
    error "flow: VIEW_MODE is '$mode', not func or shift"
}
set lower [string tolower $corner]
set views_dir [flow_setting VIEWS_DIR]
set name ${design_top}_${mode}_$lower
set lib $views_dir/$name.lib
set work_dir $views_dir/work
set raw $work_dir/$name.lib.raw
set margins_file $work_dir/${name}_margins.txt
set driver BUFx2_ASAP7_75t_R

# Read port margins: {PORT {KIND FIGURES}}, and the mode and period
# that the first line names into the caller's margins_mode and
# margins_period
proc read_margins {file} {
    upvar margins_mode margins_mode margins_period margins_period
    set found {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^# mode (\S+) period (\S+)$} $line -> margins_mode margins_period]} {
            continue
        }
        if {[string match "#*" $line]} {
            continue
        }
        if {![regexp {^(input|output) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> kind port a b c d]} {
            error "flow: cannot read '$line' in $file"
        }
        dict set found $port [list $kind [list $a $b $c $d]]
    }
    close $channel
    if {![dict size $found]} {
        error "flow: $file holds no port"
    }
    if {![info exists margins_mode]} {
        error "flow: $file names no mode and period"
    }
    return $found
}
set flat [read_margins $margins_file]
if {$margins_mode ne $mode} {
    error "flow: $margins_file holds the margins of the $margins_mode mode, not $mode"
}

# Time the raw model as the top's only cell, driven at every input
read_views
read_lef $views_dir/$design_top.lef
read_corner_libraries $corner
read_liberty -corner $lower $raw
set top [write_block_top $views_dir/$design_top.v $design_top $work_dir/${name}_top.v]
read_verilog $work_dir/${name}_top.v
link_design $top
set model_check_mode $mode
set model_check_period $margins_period
set model_check_parts {drivers derate memory_derate}
set model_check_arrival 0.0
source constraints/bellis_xsch_top_check.sdc
flow_note "timing $raw in $top under the top's constraints of the $mode mode at $margins_period ps without uncertainty, at $corner"

# Name the top's derates of the model's delay arcs
# constraints/bellis_xsch_top_check.sdc derates cell delays by 0.95 early
# and 1.05 late, so a clock-to-output arc moved by d moves the top's
# arrival by d times that; the check arcs are not derated.
set early_derate 0.95
set late_derate 1.05

# Find where the model reads the more optimistic
# Inputs: a margin above the flat one. Outputs: an early arrival later, or
# a late arrival earlier, than the flat one.
set model [dict create]
foreach line [port_margins] {
    regexp {^(input|output) (\S+) (.*)$} $line -> kind port figures
    dict set model $port [list $kind $figures]
}
set moves [dict create]
set largest [dict create setup {0.0 ""} hold {0.0 ""} early {0.0 ""} late {0.0 ""}]
dict for {port entry} $flat {
    lassign $entry kind flat_figures
    if {![dict exists $model $port]} {
        error "flow: port $port has margins in $margins_file but none in the model"
    }
    set model_figures [lindex [dict get $model $port] 1]
    if {$kind eq "input"} {
        set tables {setup rise_constraint setup fall_constraint hold rise_constraint hold fall_constraint}
    } else {
        set tables {early cell_rise late cell_rise early cell_fall late cell_fall}
    }
    foreach {check table} $tables flat_figure $flat_figures model_figure $model_figures {
        if {$flat_figure eq "none" || $model_figure eq "none"} {
            if {$flat_figure ne $model_figure} {
                error "flow: $port $check $table is timed on one side only (flat $flat_figure, model $model_figure)"
            }
            continue
        }
        switch -- $check {
            setup - hold { set optimism [expr {$model_figure - $flat_figure}] }
            early { set optimism [expr {$model_figure - $flat_figure}] }
            late { set optimism [expr {$flat_figure - $model_figure}] }
        }
        if {$optimism <= 0} {
            continue
        }
        switch -- $check {
            setup - hold { set delta $optimism }
            early { set delta [expr {-$optimism / $early_derate}] }
            late { set delta [expr {$optimism / $late_derate}] }
        }
        dict set moves $port $check $table $delta
        if {$optimism > [lindex [dict get $largest $check] 0]} {
            dict set largest $check [list $optimism $port]
        }
    }
}

# Move the arcs of the model
set channel [open $raw r]
set text [read $channel]
close $channel
set moved 0
foreach pin [lreverse [liberty_groups $text {\mpin\s*\(\s*"?([^")]+)"?\s*\)}]] {
    lassign $pin open close name
    if {![dict exists $moves $name]} {
        continue
    }
    set group [string range $text $open $close]
    foreach timing [lreverse [liberty_groups $group {\mtiming\s*\(\s*\)}]] {
        lassign $timing timing_open timing_close
        set body [string range $group $timing_open $timing_close]
        lassign [liberty_timing_kind $body] type related early
        if {$related ne "clk"} {
            continue
        }
        switch -- $type {
            setup_rising { set check setup }
            hold_rising { set check hold }
            rising_edge { set check [expr {$early ? "early" : "late"}] }
            default { continue }
        }
        if {![dict exists $moves $name $check]} {
            continue
        }
        dict for {table delta} [dict get $moves $name $check] {
            lassign [liberty_shift_tables $body $table $delta] body count
            if {$count == 0} {
                error "flow: no $table value in the $type arc of $name"
            }
            incr moved
        }
        set group [string replace $group $timing_open $timing_close $body]
    }
    set text [string replace $text $open $close $group]
}
set expected 0
dict for {port checks} $moves {
    dict for {check tables} $checks {
        incr expected [dict size $tables]
    }
}
if {$moved != $expected} {
    error "flow: moved $moved tables of the $expected that the margins call for"
}

# Write the hand-off model with a note of the moves
set summary [join [lmap check {setup hold early late} { format "%s %.3f ps (%s)" $check {*}[dict get $largest $check] }] ", "]
set note "/* Brought by flow/views_pins.tcl to the flat netlist's port margins in the $mode mode with $driver at every input, derated, without uncertainty, where the model read the more optimistic: $moved tables moved, at most $summary. */"
if {![regexp -indices {\n} $text first_line]} {
    error "flow: $raw has one line"
}
set text [string replace $text {*}$first_line "\n$note\n"]
set channel [open $lib.new w]
puts -nonewline $channel $text
close $channel
file rename -force $lib.new $lib
flow_note "wrote $lib: $moved tables moved, at most $summary"
