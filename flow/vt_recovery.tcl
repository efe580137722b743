# Threshold recovery on the routed layout

set flow_stage vt_recovery
source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
open_stage_corners 14_eco
set block [ord::get_db_block]
set stage_start [clock seconds]
set rules $platform_dir/rcx_patterns.rules

# Read the stage settings
# A data cell goes from SLVT to LVT only where every path through it keeps
# at least floor ps of setup slack at SS on the extracted wires; the flow
# reads setup about 10 ps worse than sign-off at SS, so a floor of 30 ps
# keeps the swapped paths well clear of the worst one.
set slack_floor [flow_setting VT_SLACK_FLOOR 30]
set spare_prefix [flow_setting SPARE_PREFIX]

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
set before [report_corner_slack "before the swap"]

# Give the leakage at SS of the standard cells, in mW
proc leakage_mw {} {
    with_output_to_variable text {report_power -corner ss -digits 6}
    foreach line [split $text "\n"] {
        if {[lindex $line 0] eq "Total"} {
            return [expr {[lindex $line 3] * 1000.0}]
        }
    }
    error "flow: no total line in report_power"
}
set leakage_before [leakage_mw]

# Name the cells of the clock network
# Tree buffers, memory branch cells and clock gates drive or take clock
# nets. The tree is built in SLVT because with LVT its latest flop came at
# 415 ps at SS against the insertion limit of 350 ps, so it is left as
# built, and so are the clock gates.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set clock_cells [$inst getName] 1
    }
}
flow_note "[dict size $clock_cells] cells drive the clock network and keep their flavour"

# Give the setup slack at an output pin of a cell, in ps, or "" if none
proc iterm_slack {iterm} {
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[string map {[ \\[ ] \\] \\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
        return ""
    }
    return $slack
}

# Give the worst setup slack that a swap of a cell can touch, in ps
# That is every path through the cell's outputs, and every path through
# the drivers of its inputs: the twin's input pins load those drivers
# differently, so paths that only share a driver with the cell move too.
proc cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set drivers {}
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers $other
                }
            }
        }
        foreach driver $drivers {
            set slack [iterm_slack $driver]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

# List the SLVT data cells with their LVT twins
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_logic $inst] || [dict exists $clock_cells $name] || [string match $spare_prefix* $name]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
        continue
    }
    lappend candidates [list $inst [$inst getMaster] $twin]
}
flow_note "[llength $candidates] SLVT data cells have an LVT twin"

# Swap every cell with slack above the floor, then put back those below it
# A path through several swapped cells loses the sum of their delays, so
# the cells that end under the floor go back, round by round, until every
# swapped cell, and every driver of its inputs, keeps the floor.
set swapped {}
foreach entry $candidates {
    lassign $entry inst slvt lvt
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack > $slack_floor} {
        lappend swapped $entry
    }
}
foreach entry $swapped {
    lassign $entry inst slvt lvt
    $inst swapMaster $lvt
}
flow_note "swapped [llength $swapped] cells to LVT"
foreach round {1 2 3 4 5 6 7 8} {
    set kept {}
    set returned 0
    foreach entry $swapped {
        lassign $entry inst slvt lvt
        set slack [cell_slack $inst]
        if {$slack ne "" && $slack < $slack_floor} {
            $inst swapMaster $slvt
            incr returned
        } else {
            lappend kept $entry
        }
    }
    set swapped $kept
    flow_note "round $round: put $returned cells back to SLVT, [llength $swapped] stay LVT"
    if {$returned == 0} {
        break
    }
}
if {$returned != 0} {
    error "flow: cells still fall under the floor of $slack_floor ps after eight rounds"
}

# Check that the worst slack did not move below the floor
# A worst slack under the floor must stay as it was; one above it may come
# down to the floor, where the swapped paths end, and no lower.
set after [report_corner_slack "after the swap"]
lassign [dict get $before ss] setup_before
lassign [dict get $after ss] setup_after
set setup_bound [expr {min($setup_before, $slack_floor)}]
if {$setup_after < $setup_bound - 0.5} {
    error [format "flow: the swap took setup at SS from %.1f to %.1f ps, under %.1f ps" $setup_before $setup_after $setup_bound]
}
dict for {corner figures} $after {
    lassign $figures setup setup_total hold hold_total
    if {$hold < 0.0} {
        error [format "flow: hold at %s is %.1f ps after the swap" [string toupper $corner] $hold]
    }
}

# Report the leakage, the flavour mix and the clock tree again
set leakage_after [leakage_mw]
lassign [cell_mix] cell_count cell_area slvt_count
write_clock_report $reports_dir/vt_clock.rpt "the layout after the threshold swap"
detailed_route -check_only -output_drc $reports_dir/vt_drc.rpt
set summary [format "vt_recovery: %d cells to LVT, SLVT %.1f%% of cells, leakage at SS %.3f to %.3f mW, run %d s" \
    [llength $swapped] [expr {100.0 * $slvt_count / max($cell_count, 1)}] $leakage_before $leakage_after \
    [expr {[clock seconds] - $stage_start}]]
set channel [open $reports_dir/vt_summary.rpt w]
puts $channel $summary
dict for {corner figures} $after {
    puts $channel [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" [string toupper $corner] {*}$figures]
}
close $channel
flow_note $summary

save_stage 15_vt
