# Setup paths by class

# Times one stage's database at SS with placement parasitics and sorts
# every setup endpoint into the path classes of the plan (Plan of
# bellis_xsch, section Speed grade): for each class the worst slack, the
# endpoints within 50 ps of it, the logic depth of its worst path and that
# path's ends. CLASS_STAGE names the database, CLASS_REPORT the report.
set flow_stage path_classes
source flow/common.tcl
set stage [flow_setting CLASS_STAGE]
set report_file [flow_setting CLASS_REPORT]
set near_ps 50.0

open_stage $stage
estimate_parasitics -placement

# Name the classes, first match wins
# Each rule: class name, start pattern, end pattern (glob on the full
# names of the start and end pins or ports).
set class_rules {
    {enq_inputs          enq_*             *}
    {egr_inputs          egr_*             *}
    {ahb_inputs          ahb_*             *}
    {gnt_outputs         *                 gnt_*}
    {ahb_outputs         *                 ahb_*}
    {other_ports         *                 scan_out*}
    {other_ports         scan_*            *}
    {other_ports         rst_n             *}
    {memory_reads        *u_macro*         *}
    {memory_writes       *                 *u_macro*}
    {match_column        *                 u_match.column_*}
    {match_column        *                 u_match.lead_*}
    {match_loop          u_match.*         u_match.*}
    {match_inputs        *                 u_match.*}
    {enqueue             *                 u_enqueue.*}
    {grant               *                 u_grant.*}
    {windows             *                 g_window*}
    {request             *                 u_request.*}
    {groups              *                 g_group*}
    {budget              *                 u_budget.*}
    {bus                 *                 u_ahb.*}
    {other               *                 *}
}
proc path_class {start end} {
    foreach rule $::class_rules {
        lassign $rule name start_pattern end_pattern
        if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
            return $name
        }
    }
    error "path_classes: no class for $start -> $end"
}

# Count the cells on a path
proc path_depth {path_end} {
    set cells 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            incr cells
        }
    }
    return $cells
}

# Collect every constrained setup endpoint with its worst path
# The count of 200,000 is above the design's endpoints (about 30,000
# registers and 400 ports), so no endpoint is left out; the check below
# holds that.
set path_ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set endpoint_total [llength $path_ends]
if {$endpoint_total >= 200000} {
    error "path_classes: $endpoint_total endpoints reached the search limit"
}
flow_note "$endpoint_total setup endpoints"

# Sort the endpoints by class
set slacks [dict create]
set worst [dict create]
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set class [path_class $start $end]
    dict lappend slacks $class $slack
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $path_end $start $end]
    }
}

# Write the report, worst class first
set order [lsort -real -index 1 [lmap class [dict keys $worst] {list $class [lindex [dict get $worst $class] 0]}]]
set channel [open $report_file w]
puts $channel "# $stage at SS, placement parasitics: worst setup slack by path class"
puts $channel [format "%-14s %9s %8s %9s %6s  %s" class worst_ps near_50 endpoints depth "worst path"]
foreach entry $order {
    set class [lindex $entry 0]
    lassign [dict get $worst $class] slack path_end start end
    set near 0
    foreach value [dict get $slacks $class] {
        if {$value <= $slack + $near_ps} {
            incr near
        }
    }
    set line [format "%-14s %9.1f %8d %9d %6d  %s -> %s" $class $slack $near [llength [dict get $slacks $class]] [path_depth $path_end] $start $end]
    puts $channel $line
    flow_note $line
}
close $channel
flow_note "wrote $report_file"
