# Detailed placement and placed reports

set flow_stage detail_place
source flow/common.tcl
open_stage 9_place_repair
set block [ord::get_db_block]

# Legalize the cells
detailed_placement
flow_note "legalized"
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Repair setup again on the legal placement, with SLVT allowed
# Legalizing the repaired placement moves cells off their best places.
free_repair_cells
repair_timing -setup -setup_margin [flow_setting SETUP_SLACK_MARGIN]
bar_repair_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Estimate the wires of the legal placement
estimate_parasitics -placement

# Group the paths by the kind of unit that captures them
# A kind covers the instances of one module under a generate loop, such
# as the eight g_group[g].u_group; its group is named after the module
# instance (u_group).
set kinds {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit eq "top"} {
        continue
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} kind
    dict set kinds [lindex [split $unit .] end] $kind
}
dict for {name kind} $kinds {
    set cells [get_cells -quiet "[string map {[ \\[ ] \\]} $kind].*"]
    if {[llength $cells]} {
        group_path -name $name -to $cells
    }
}
group_path -name ports_out -to [all_outputs]

# Report the timing at SS
set report_file $reports_dir/placed_timing.rpt
flow_note "timing in $report_file"
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
report_worst_slack -max -digits 1
report_tns -digits 1

# Report the area, the utilization and the threshold mix
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set memory_area 0.0
set tap_area 0.0
set cell_count 0
set slvt_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } elseif {[is_logic $inst]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_count
        }
        if {[string match SDFH* [$master getName]]} {
            incr flop_count
        }
    } else {
        set tap_area [expr {$tap_area + $area}]
    }
}
set summary [format "placed: %d cells (%d scan flops), cell area %.1f um2, memories %.1f um2, taps %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
    $cell_count $flop_count $cell_area $memory_area $tap_area $core_area \
    [expr {100.0 * ($cell_area + $memory_area + $tap_area) / $core_area}] [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
set channel [open $reports_dir/placed_summary.rpt w]
puts $channel $summary
close $channel
flow_note $summary

save_stage 10_placed
