# Timing repair on the routed layout

set flow_stage eco
source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
open_stage_corners 13_route
set block [ord::get_db_block]
set stage_start [clock seconds]
set rules $platform_dir/rcx_patterns.rules
set setup_margin [flow_setting ECO_SETUP_MARGIN 3]
set hold_margin [flow_setting ECO_HOLD_MARGIN 3]

# Time the routed layout on extracted wires
# The timer takes the extracted wires only with -for_timing. The port
# budgets count from the mean clock arrival, which the constraints take
# when they are read, so they are read again on the extracted clock wires.
# Read only before the extraction, they counted from the arrival on
# estimated wires: the repair then left an input port path at -6.5 ps at
# SS that its own reading did not show, and the next stage did.
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
set routed [report_corner_slack "routed, extracted"]

# Find whether any corner misses setup or hold by the margins
set missed 0
dict for {corner figures} $routed {
    lassign $figures setup setup_total hold hold_total
    if {$setup < $setup_margin || $hold < $hold_margin} {
        set missed 1
    }
}

# Find whether any slew or load limit is broken
if {[limits_broken]} {
    set missed 1
    flow_note "slew or load limits are broken"
}

# Repair the misses on the routed wires
# The decap and filler cells make way for the new cells and fill the rows
# again after the repair; the router then mends any spacing that the new
# decap cells break beside the routed wires.
if {$missed} {
    set fillers [llength [get_cells -quiet -filter "ref_name =~ FILLER* || ref_name =~ DECAP*"]]
    remove_fillers
    flow_note "took out $fillers decap and filler cells for the repair"
    free_repair_cells
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -case_ports -slew_margin [flow_setting SLEW_MARGIN 10] -cap_margin [flow_setting CAP_MARGIN 10]]
    bar_repair_cells
    extract_parasitics -for_timing -ext_model_file $rules
    if {[limits_broken]} {
        flow_note "slew or load limits still broken after the repair: repairing the held ports' nets"
        global_route -start_incremental
        repair_limits
        detailed_placement
        global_connect
        global_route -end_incremental
    }
    fill_rows
    detailed_route -output_drc $reports_dir/eco_route_drc.rpt \
        -bottom_routing_layer [flow_setting MIN_ROUTING_LAYER] \
        -top_routing_layer [flow_setting MAX_ROUTING_LAYER] \
        -verbose 1
    extract_parasitics -for_timing -ext_model_file $rules
    read_constraints
    report_corner_slack "repaired, extracted"
    if {[limits_broken]} {
        error "flow: slew or load limits are still broken after the repair"
    }
} else {
    flow_note "setup and hold are met by the margins at both corners: no repair"
}

# Count the violations left by the router
detailed_route -check_only -output_drc $reports_dir/eco_drc.rpt
flow_note [format "eco took %d s" [expr {[clock seconds] - $stage_start}]]

save_stage 14_eco
