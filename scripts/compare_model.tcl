# Compare the port timing of the Liberty models with flat timing

# usage: tclsh scripts/compare_model.tcl TOLERANCE CLOCK_REPORT CORNER FLAT MODEL ?CORNER FLAT MODEL ...?
# FLAT and MODEL are the figures files of scripts/check_model.tcl for one
# corner, mode and period, which both files name and must agree on; the
# check is named by them, as func_853, func_1024 or shift_10000.
# CLOCK_REPORT is the hand-off clock report. For each check, corner, port
# group and timing check (setup, hold) an item passes when at every port of
# the group the model's slack is at most the flat slack (the model is never
# the more optimistic) and at least the flat slack less TOLERANCE ps, and
# the group holds the timed ports that its mode asks for (see the groups
# below). A port timed on one side and not on the other fails, and so does
# a group without a timed port. One more item a
# corner, from the first functional check of the corner, holds the mean
# clock arrival at the port registers of the flat side to the clock
# report's, within TOLERANCE. Prints one line an item, then 'N passed, M
# failed'; exits 1 if any item failed or cannot be read.
set usage "usage: tclsh scripts/compare_model.tcl TOLERANCE CLOCK_REPORT CORNER FLAT MODEL ?CORNER FLAT MODEL ...?"
if {[llength $argv] < 5 || ([llength $argv] - 2) % 3 != 0} {
    puts stderr $usage
    exit 2
}
set argv [lassign $argv tolerance clock_report]
if {![string is double -strict $tolerance] || $tolerance <= 0} {
    puts stderr "model: the tolerance '$tolerance' is not a positive number of ps"
    exit 2
}

# Find the resolution at which the slacks of a check are compared
# The figures carry four decimals and the model's tables four, so a
# difference below 0.001 ps is no difference. The timer also keeps times
# in single precision, whose step at the period's magnitude is 2^-23 of the
# power of two below it: 0.0001 ps at 1024 ps, but 0.0009 ps at 10000 ps,
# where flat and model slacks of the same path were seen 0.0010 ps apart.
# A slack comes of a few such sums, so the resolution is the larger of
# 0.001 ps and two steps at the period: 0.001 ps in func, 0.0018 ps in
# shift.
proc resolution {period} {
    set step [expr {2.0 ** (floor(log($period * 1e-12) / log(2.0)) - 23) * 1e12}]
    return [expr {max(0.001, 2 * $step)}]
}

# Name the port groups of each mode
# Each port falls in the first group of its mode whose pattern matches its
# name; a port in no group fails. What a group needs of its ports, at each
# of setup and hold:
#   some: at least one port timed; ports with no path on either side pass
#         (scan_en and test_mode, held by case analysis);
#   all:  every port timed, on both sides.
# The groups follow what flat timing of the hand-off netlist times in each
# mode (Integration of bellis_xsch, section Timing models). In the shift
# mode the scan ports carry the chains and must all be timed; the other
# inputs are timed too, since the timer keeps the data pin checks of the
# scan flops with scan_en at 1, and the outputs still leave their
# registers.
set groups {
    func {
        enq_inputs     input  {enq_*}                              some
        egr_inputs     input  {egr_*}                              some
        ahb_inputs     input  {ahb_*}                              some
        control_inputs input  {rst_n scan_en test_mode scan_in*}   some
        gnt_outputs    output {gnt_*}                              some
        ahb_outputs    output {ahb_*}                              some
        scan_outputs   output {scan_out*}                          some
    }
    shift {
        scan_inputs    input  {scan_in*}                           all
        scan_outputs   output {scan_out*}                          all
        enq_inputs     input  {enq_*}                              some
        egr_inputs     input  {egr_*}                              some
        ahb_inputs     input  {ahb_*}                              some
        control_inputs input  {rst_n scan_en test_mode}            some
        gnt_outputs    output {gnt_*}                              some
        ahb_outputs    output {ahb_*}                              some
    }
}

set passed 0
set failed 0
proc verdict {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "model: PASS $text"
    } else {
        incr failed
        puts "model: FAIL $text"
    }
}

# Read a figures file: {mode M period P arrival A ports {NAME {DIRECTION SETUP HOLD}} clock {KIND {COUNT LEAST LARGEST MEAN}}}
proc read_figures {file} {
    if {![file isfile $file]} {
        error "no figures file $file"
    }
    set channel [open $file r]
    set figures [dict create ports {} clock {}]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[regexp {^mode (func|shift) period (\d+)$} $line -> mode period]} {
            dict set figures mode $mode
            dict set figures period $period
        } elseif {[regexp {^arrival (\S+)$} $line -> arrival] && [string is double -strict $arrival]} {
            dict set figures arrival $arrival
        } elseif {[regexp {^port (\S+) (input|output) (\S+) (\S+)$} $line -> name direction setup hold]} {
            foreach value [list $setup $hold] {
                if {$value ne "none" && ![string is double -strict $value]} {
                    error "$file line $line_number: slack '$value' is not a number"
                }
            }
            dict set figures ports $name [list $direction $setup $hold]
        } elseif {[regexp {^clock (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> kind count least largest mean]} {
            dict set figures clock $kind [list $count $least $largest $mean]
        } else {
            error "$file line $line_number: cannot read '$line'"
        }
    }
    close $channel
    if {![dict exists $figures mode] || ![dict exists $figures arrival] || ![dict size [dict get $figures ports]]} {
        error "$file holds no mode and period, no arrival or no port"
    }
    return $figures
}

# Read the mean arrival at the port registers of each corner from the clock report
proc read_clock_report {file} {
    if {![file isfile $file]} {
        error "no clock report $file"
    }
    set channel [open $file r]
    set means {}
    set corner ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^corner (\S+)$} $line -> corner]} {
            continue
        }
        if {[regexp {^  port registers: \d+ clock pins, insertion \S+ to \S+, mean (\S+) } $line -> mean]} {
            dict set means $corner $mean
        }
    }
    close $channel
    return $means
}

if {[catch {read_clock_report $clock_report} report_means]} {
    puts "model: FAIL clock report: $report_means"
    set report_means {}
    incr failed
}

set clock_judged {}
foreach {corner flat_file model_file} $argv {
    if {[catch {read_figures $flat_file} flat] || [catch {read_figures $model_file} model]} {
        verdict 0 "$corner: [expr {[info exists model] ? $model : $flat}]"
        unset -nocomplain flat model
        continue
    }

    # Name the check by its mode and period, which both sides must share
    set mode [dict get $flat mode]
    set label ${mode}_[dict get $flat period]
    if {[dict get $model mode] ne $mode || [dict get $model period] ne [dict get $flat period]} {
        verdict 0 "$label ports.$corner: the model side was timed as [dict get $model mode]_[dict get $model period] ($model_file)"
        unset flat model
        continue
    }
    set mode_groups [dict get $groups $mode]
    set rounding [resolution [dict get $flat period]]

    # Sort the ports into their groups; both sides must hold the same ports
    set members [dict create]
    set stray {}
    dict for {name entry} [dict get $flat ports] {
        set found ""
        foreach {group direction patterns need} $mode_groups {
            if {$direction ne [lindex $entry 0]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set found $group
                    break
                }
            }
            if {$found ne ""} {
                break
            }
        }
        if {$found eq ""} {
            lappend stray $name
        } else {
            dict lappend members $found $name
        }
    }
    set flat_names [lsort [dict keys [dict get $flat ports]]]
    set model_names [lsort [dict keys [dict get $model ports]]]
    verdict [expr {![llength $stray] && $flat_names eq $model_names}] \
        "$label ports.$corner: [llength $flat_names] ports flat, [llength $model_names] in the model[expr {[llength $stray] ? ", in no group: [join $stray { }]" : ""}]"

    # Judge each group and check
    foreach {group direction patterns need} $mode_groups {
        if {![dict exists $members $group]} {
            verdict 0 "$label $group.$corner: no port of the group"
            continue
        }
        set count [llength [dict get $members $group]]
        foreach check {setup hold} index {1 2} {
            set worst_flat ""
            set worst_model ""
            set most_optimistic ""
            set most_pessimistic ""
            set bad {}
            set timed 0
            set untimed {}
            foreach name [dict get $members $group] {
                set flat_slack [lindex [dict get $flat ports $name] $index]
                if {![dict exists $model ports $name]} {
                    lappend bad "$name not in the model"
                    continue
                }
                set model_slack [lindex [dict get $model ports $name] $index]
                if {$flat_slack eq "none" || $model_slack eq "none"} {
                    if {$flat_slack ne $model_slack} {
                        lappend bad "$name timed on one side only (flat $flat_slack, model $model_slack)"
                    } else {
                        lappend untimed $name
                    }
                    continue
                }
                incr timed
                set difference [expr {$model_slack - $flat_slack}]
                if {$worst_flat eq "" || $flat_slack < $worst_flat} {
                    set worst_flat $flat_slack
                }
                if {$worst_model eq "" || $model_slack < $worst_model} {
                    set worst_model $model_slack
                }
                if {$most_optimistic eq "" || $difference > [lindex $most_optimistic 0]} {
                    set most_optimistic [list $difference $name]
                }
                if {$most_pessimistic eq "" || $difference < [lindex $most_pessimistic 0]} {
                    set most_pessimistic [list $difference $name]
                }
                if {$difference > $rounding} {
                    lappend bad [format "%s %.3f ps optimistic" $name $difference]
                } elseif {$difference < -$tolerance - $rounding} {
                    lappend bad [format "%s %.1f ps pessimistic" $name [expr {-$difference}]]
                }
            }
            if {$need eq "all"} {
                foreach name $untimed {
                    lappend bad "$name timed on neither side"
                }
            }
            set outside [expr {[llength $bad] ? "; [llength $bad] ports outside: [join [lrange $bad 0 3] {; }][expr {[llength $bad] > 4 ? "; ..." : ""}]" : ""}]
            if {!$timed} {
                verdict 0 "$label $group.$check.$corner: no timed port of $count, where the $mode mode times the group$outside"
                continue
            }
            set text [format "%s %s.%s.%s: %d of %d ports timed, worst slack flat %.1f, model %.1f; model less flat from %+.1f (%s) to %+.1f (%s) ps, within 0 and -%s" \
                $label $group $check $corner $timed $count $worst_flat $worst_model \
                [lindex $most_pessimistic 0] [lindex $most_pessimistic 1] [lindex $most_optimistic 0] [lindex $most_optimistic 1] $tolerance]
            append text $outside
            verdict [expr {![llength $bad]}] $text
        }
    }

    # Hold the clock at the port registers to the clock report, once a corner
    if {$mode eq "func" && $corner ni $clock_judged} {
        lappend clock_judged $corner
        if {![dict exists $flat clock ports] || ![dict exists $report_means $corner]} {
            verdict 0 "clock.$corner: no mean arrival at the port registers in [expr {[dict exists $flat clock ports] ? $clock_report : $flat_file}]"
        } else {
            lassign [dict get $flat clock ports] count least largest mean
            set report_mean [dict get $report_means $corner]
            verdict [expr {abs($mean - $report_mean) <= $tolerance}] [format \
                "clock.%s: %d port registers at %.1f to %.1f ps, mean %.1f, clock report mean %.1f, within %s (%s)" \
                $corner $count $least $largest $mean $report_mean $tolerance $label]
        }
    }
    unset flat model
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
