# Read the hand-off constraints of each view back on the hand-off netlist

# Read the inputs
# VIEWS_DIR: the hand-off views; SDC_VIEW_DIR: the folder of the view
# files, VIEWS_DIR unless given; SDC_VIEW_CORNER: the corner whose
# libraries and SPEF are read (SS unless given). The views are the
# functional mode at each grade (func_1172 at 853 ps, func_976 at 1024 ps)
# and the shift mode (shift, 10000 ps at both grades). Each view's file is
# read alone, in a session of its own (a second run of this script with
# SDC_VIEW_NAME set), with the clock propagated after it, as a top that
# times the block flat would read it. For each view the script prints the
# clocks and the period, how many ports hold a minimum and a maximum
# budget, and the timer's own check of the constraints; it fails if a file
# cannot be read, if its clock has another period than its view's, if a
# port but clk lacks a budget, or if the timer finds an unconstrained or
# unclocked endpoint, a loop or a port with several clocks.
# The pins of spare cells are left out of the unclocked register pins and
# the unconstrained endpoints, and counted: see leave_out_spares.
set flow_stage sdc_views
source flow/common.tcl
source flow/views_common.tcl
set views_dir [flow_setting VIEWS_DIR]
set sdc_dir [flow_setting SDC_VIEW_DIR $views_dir]
set corner [string toupper [flow_setting SDC_VIEW_CORNER SS]]
set lower [string tolower $corner]
set views {func_1172 853 func_976 1024 shift 10000}

# Leave the pins of spare cells out of the timer's check
# Spare flops have their clock pin, like every other input, on their
# group's tie-low net, so the timer lists their clock pins as unclocked
# register pins and their data pins as unconstrained endpoints. Only the
# pins of instances whose name begins with the spare prefix leave those two
# lists: the prefix is the plan's, which scripts/check_spares.tcl proves to
# name only cells with tied inputs and open outputs. Every other line stays
# an issue, and so does the whole of a list whose heading gives another
# count than the pins listed below it. A list left empty loses its heading.
# Returns the text left and the number of pins left out.
set spare_prefix spare_
proc leave_out_spares {text prefix} {
    set sections {}
    foreach line [split $text "\n"] {
        if {![regexp {\S} $line]} {
            continue
        }
        if {[regexp {^\s} $line] && [llength $sections]} {
            lset sections end 1 [concat [lindex $sections end 1] [list $line]]
        } else {
            lappend sections [list $line {}]
        }
    }
    set kept {}
    set left_out 0
    foreach section $sections {
        lassign $section heading lines
        set spares {}
        set others {}
        if {[regexp {There (?:are|is) (\d+) (?:unclocked register/latch pins?|unconstrained endpoints?)\.?$} $heading -> count]
                && $count == [llength $lines]} {
            foreach line $lines {
                set pin [string map {\\ ""} [string trim $line]]
                set slash [string last / $pin]
                if {$slash > 0 && [string match $prefix* [string range $pin 0 [expr {$slash - 1}]]]} {
                    lappend spares $line
                } else {
                    lappend others $line
                }
            }
        } else {
            set others $lines
        }
        incr left_out [llength $spares]
        if {[llength $spares] && ![llength $others]} {
            continue
        }
        if {[llength $spares]} {
            regsub {There (?:are|is) \d+ } $heading "There [expr {[llength $others] == 1 ? "is" : "are"}] [llength $others] (and [llength $spares] of spare cells left out) " heading
        }
        lappend kept $heading {*}$others
    }
    return [list [join $kept "\n"] $left_out]
}

if {[info exists ::env(SDC_VIEW_NAME)] && $::env(SDC_VIEW_NAME) ne ""} {
    set view $::env(SDC_VIEW_NAME)
    read_views
    read_corner_libraries $corner
    read_verilog $views_dir/$design_top.v
    link_design $design_top
    read_spef $views_dir/${design_top}_$lower.spef
    read_sdc $sdc_dir/${design_top}_$view.sdc
    set_propagated_clock [all_clocks]
    set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
    set channel [open $sdc_dir/${design_top}_$view.sdc r]
    set budgeted {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{clk\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> side port]} {
            dict set budgeted $port $side 1
        }
    }
    close $channel
    set budgets 0
    foreach port [concat $inputs [all_outputs]] {
        if {[dict exists $budgeted [get_full_name $port] min] && [dict exists $budgeted [get_full_name $port] max]} {
            incr budgets
        }
    }
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    lassign [leave_out_spares $text $spare_prefix] text spare_pins
    set issues [llength [lsearch -all -regexp [split $text "\n"] {\S}]]
    set period [expr {[llength [get_clocks -quiet clk]] ? [format %g [get_property [get_clocks clk] period]] : "none"}]
    puts [format "figure %s clocks %d period %s ports %d budgets %d issues %d spare_pins %d" $view \
        [llength [all_clocks]] $period [llength [concat $inputs [all_outputs]]] $budgets $issues $spare_pins]
    if {$issues} {
        puts "issues $view: [string map {\n { | }} [string trim $text]]"
    }
    exit 0
}

set failed 0
foreach {view expected} $views {
    set log [file join $sdc_dir work sdc_$view.log]
    file mkdir [file dirname $log]
    set command [list env SDC_VIEW_NAME=$view [info nameofexecutable] -threads $thread_count -exit [info script] > $log 2>@1]
    if {[catch {exec {*}$command} message]} {
        puts "sdc: FAIL $view: the file did not read back ([lindex [split $message \n] end]), see $log"
        incr failed
        continue
    }
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^figure (\S+) clocks (\d+) period (\S+) ports (\d+) budgets (\d+) issues (\d+) spare_pins (\d+)$} $text -> name clocks period ports budgets issues spare_pins]} {
        puts "sdc: FAIL $view: no figures in $log"
        incr failed
        continue
    }
    set ok [expr {$clocks == 1 && $period eq $expected && $budgets == $ports && $issues == 0}]
    puts [format "sdc: %s %s: read back alone on the hand-off netlist with the %s SPEF; %d clock of %s ps (%s ps for the view), %d of %d ports with a minimum and a maximum budget, %d issues from the timer's check, %d pins of spare cells left out" \
        [expr {$ok ? "PASS" : "FAIL"}] $view $corner $clocks $period $expected $budgets $ports $issues $spare_pins]
    if {!$ok} {
        incr failed
        regexp -line {^issues .*$} $text issue_line
        if {[info exists issue_line]} {
            puts "sdc: $issue_line"
        }
        unset -nocomplain issue_line
    }
}
puts "[expr {[dict size $views] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
