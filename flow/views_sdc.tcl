# Hand-off constraints of one view, resolved on the final netlist

# A view is one mode at one grade: VIEW_NAME names it (func_1172, func_976,
# shift) and VIEW_SOURCE gives the mode file it is written from; the mode
# is the name's first word. The mode files source the common constraints,
# and these compute the port budgets in Tcl against the mean clock arrival.
# Integration reads the block by its views, which hold no inner pin to
# count from, so a view is what the timer holds after reading the mode's
# file on the final netlist before the clock tree counts (no propagated
# clock): every budget is then a number against the clock clk. The writer's
# output is kept as it is, but for four edits: its list of the libraries
# that this session read goes, a driving cell is named without its library
# (the top reads the corner it times), each line is written once, and each
# case analysis gets a comment that says what it holds.
set flow_stage views_sdc
source flow/common.tcl
set view [flow_setting VIEW_NAME]
set source_sdc [flow_setting VIEW_SOURCE]
set mode [lindex [split $view _] 0]
if {$mode ni {func shift}} {
    error "flow: VIEW_NAME is '$view', whose mode '$mode' is not func or shift"
}
if {![file isfile $source_sdc]} {
    error "flow: no constraints file $source_sdc for the view $view"
}
set views_dir [flow_setting VIEWS_DIR]
file mkdir $views_dir

# Name the grade of each functional period in ps
# The functional mode has one period a grade; the shift mode has 10 ns at
# both grades.
set grades {853 {1171.875 MHz} 1024 {976.5625 MHz}}
set shift_period 10000

# Read the final netlist and the mode's constraints
read_timing
flow_note "reading final for the view $view, the $mode mode of $source_sdc"
read_db $results_dir/final.odb
set ::clock_tree_built 0
read_sdc $source_sdc

# Find the clock period and the grade that it is for
set period [format %g [get_property [get_clocks clk] period]]
if {$mode eq "shift"} {
    if {$period != $shift_period} {
        error "flow: $source_sdc gives clk a period of $period ps, not the shift mode's $shift_period ps"
    }
    set title "in the shift mode (clk period $period ps)"
    set grade_lines [list \
        "# The shift mode is the same at both grades, 976.5625 MHz and 1171.875" \
        "# MHz: this one file serves both."]
} else {
    if {![dict exists $grades $period]} {
        error "flow: $source_sdc gives clk a period of $period ps, which is no grade's"
    }
    set title "in the func mode at [dict get $grades $period] (clk period $period ps)"
    set grade_lines [list \
        "# The functional mode of the [dict get $grades $period] grade; the other grade has" \
        "# a file of its own."]
}

# Write the constraints as the timer holds them
set sdc $views_dir/${design_top}_$view.sdc
write_sdc $sdc.tool
set channel [open $sdc.tool r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
file delete $sdc.tool

# Count the budgets that the file holds, to report them, and hold the
# mode's case analysis to the view's name
set kept {}
set seen [dict create]
set budgets [dict create]
set held [dict create]
foreach line $lines {
    if {[string match "# libraries:*" $line] || [string match "# generated-by:*" $line]} {
        continue
    }
    regsub { -library \S+} $line {} line
    if {![string match "#*" $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max)} $line -> kind value side]} {
        if {[string match "*-reference_pin*" $line]} {
            error "flow: the written budget counts from an inner pin: $line"
        }
        dict lappend budgets "$kind $side" $value
    }
    if {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
        lappend kept "# Case analysis: $port held at $value in the $mode mode"
        dict set held $port $value
    }
    lappend kept $line
}
if {![dict size $budgets]} {
    error "flow: the written constraints of $view hold no port budget"
}
foreach port {scan_en test_mode} {
    set value [expr {$mode eq "shift" ? 1 : 0}]
    if {![dict exists $held $port] || [dict get $held $port] ne $value} {
        error "flow: the written constraints of $view do not hold $port at $value, as the $mode mode does"
    }
}

# Write the view with its header
set header [concat [list \
    "# Constraints of $design_top $title," \
    "# as integration reads them" \
    "#"] $grade_lines [list \
    "#" \
    "# Written by flow/views_sdc.tcl (make views): it reads $source_sdc on the" \
    "# final netlist, with the clock not yet propagated, and writes what the" \
    "# timer holds with write_sdc, so that every port budget is a number in ps" \
    "# against the clock clk and nothing is read from outside the file." \
    "# The budgets count from the mean clock arrival at the port registers" \
    "# (Interface of bellis_xsch, section Port timing), so the clock insertion" \
    "# cancels in them; the block's clock report gives that mean arrival" \
    "# at each corner. Case analysis holds scan_en and test_mode at the mode's" \
    "# value: 0 in func (capture and mission), 1 in shift. Times in ps, loads" \
    "# in fF." \
    "#"]]
set channel [open $sdc w]
puts $channel [join [concat $header $kept] "\n"]
close $channel
set counts {}
dict for {key values} $budgets {
    lappend counts "$key [llength $values] ports, [join [lsort -unique -real $values] { or }] ps"
}
flow_note "wrote $sdc: period $period ps; [join $counts {; }]"
