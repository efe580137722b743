# Decap and fill, then detailed route

set flow_stage detail_route
source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
open_stage_corners 12_groute
set block [ord::get_db_block]
set stage_start [clock seconds]

# Fill the rows before routing, so that the router sees the decap cells
fill_rows
check_placement -verbose

# Count the decap and fill cells
set decap_count 0
set decap_area 0.0
set filler_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    if {[string match DECAP* $name]} {
        incr decap_count
        set decap_area [expr {$decap_area + $area}]
    } elseif {[string match FILLER* $name]} {
        incr filler_count
    }
}
flow_note [format "decap cells %d (%.1f um2), filler cells %d" $decap_count $decap_area $filler_count]

# Route on M2 to M7, as global routing did
flow_note "detailed routing"
detailed_route -output_drc $reports_dir/route_drc.rpt \
    -bottom_routing_layer [flow_setting MIN_ROUTING_LAYER] \
    -top_routing_layer [flow_setting MAX_ROUTING_LAYER] \
    -verbose 1
flow_note [format "detailed routing took %d s" [expr {[clock seconds] - $stage_start}]]

save_stage 13_route
