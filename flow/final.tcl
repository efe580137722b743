# Final timing, reports and hand-off files

set flow_stage final
source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
open_stage_corners [flow_setting FINAL_SOURCE 15_vt]
set block [ord::get_db_block]
set stage_start [clock seconds]

# Check the routed wires and the placement
check_placement -verbose
check_wiring

# Extract the wires of the routed layout
# Only with -for_timing does the timer take the extracted wires: without
# it the stage timed the clock tree with no wire load, 100 ps faster at SS
# than sign-off's extraction.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Read the constraints again on the extracted wires
# The port budgets count from the mean clock arrival at the registers,
# which the constraints find when they are read. Read before the
# extraction only, they counted from a register whose extracted arrival
# lay 14.6 ps before the flop mean at SS and 11.1 ps at FF; sign-off reads
# them after its extraction.
read_constraints
set final [report_corner_slack "extracted"]

# Report the worst paths at each corner
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
        > $reports_dir/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
        > $reports_dir/final_hold_$corner.rpt
}

# Report the worst setup slack of each unit at SS
# The endpoints are the data pins of the registers and the output ports;
# each register counts under the unit of its instance name.
set unit_slack [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    set unit [unit_of [get_full_name [$pin instance]]]
    if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} {
        dict set unit_slack $unit $slack
    }
}
set channel [open $reports_dir/final_unit_slack.rpt w]
puts $channel "worst setup slack (ps) at register data pins, by unit, over both corners, extracted wires"
foreach unit [lsort [dict keys $unit_slack]] {
    puts $channel [format "  %-32s %8.1f" $unit [dict get $unit_slack $unit]]
}
close $channel

# Report the output ports of the grant and bus interfaces
set channel [open $reports_dir/final_outputs.rpt w]
puts $channel "output slack (ps) with propagated clocks, extracted wires"
foreach {label pattern} {grant gnt_* bus ahb_*} {
    foreach corner {ss ff} {
        set setup_worst ""
        set hold_worst ""
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] ne "output"} {
                continue
            }
            set path [find_timing_paths -to $port -path_delay max -corner $corner]
            if {[llength $path] > 0} {
                set slack [get_property [lindex $path 0] slack]
                if {$setup_worst eq "" || $slack < $setup_worst} {
                    set setup_worst $slack
                }
            }
            set path [find_timing_paths -to $port -path_delay min -corner $corner]
            if {[llength $path] > 0} {
                set slack [get_property [lindex $path 0] slack]
                if {$hold_worst eq "" || $slack < $hold_worst} {
                    set hold_worst $slack
                }
            }
        }
        if {$setup_worst eq "" || $hold_worst eq ""} {
            error "flow: no timed path ends at the $label outputs at $corner"
        }
        puts $channel [format "  %-6s %s: setup %.1f, hold %.1f" $label [string toupper $corner] $setup_worst $hold_worst]
    }
}
close $channel

# Write the clock report on the extracted wires
write_clock_report $reports_dir/final_clock.rpt "the routed tree, extracted wires"

# Report the paths into and out of the memories, for the memory lead
source flow/memory_paths.tcl
write_memory_path_report $reports_dir/final_memory_paths.rpt "the routed layout, extracted wires"

# Count the cells
lassign [cell_mix] cell_count cell_area slvt_count
set summary [format "final: %d cells, cell area %.1f um2, SLVT %.1f%% of cells, run %d s" \
    $cell_count $cell_area [expr {100.0 * $slvt_count / max($cell_count, 1)}] [expr {[clock seconds] - $stage_start}]]
set channel [open $reports_dir/final_summary.rpt w]
puts $channel $summary
dict for {corner figures} $final {
    puts $channel [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" [string toupper $corner] {*}$figures]
}
close $channel
flow_note $summary

# Write the hand-off files
# The netlist leaves out the cells without logic: decap, fill and taps.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $results_dir/final.v
write_sdc $results_dir/final.sdc
flow_note "saved $results_dir/final.odb, final.def, final.v and final.sdc"
