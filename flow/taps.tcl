# Well taps and row cuts

set flow_stage taps
source flow/common.tcl
open_stage 3_pins

# Cut the rows around the memories and place the taps
# The kit wants a tap within 30 um of every cell along its wells; taps stand
# TAP_DISTANCE apart, staggered between rows. Row pieces under
# ROW_MIN_WIDTH are dropped: rows that short beside a memory get no tap.
set tap_cell [flow_setting TAP_CELL_NAME]
set halo [flow_setting MACRO_ROWS_HALO]
tapcell \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -distance [flow_setting TAP_DISTANCE] \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width [flow_setting ROW_MIN_WIDTH]

# Count the taps and the rows
set block [ord::get_db_block]
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr tap_count
    }
}
set shortest 1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    set shortest [expr {min($shortest, [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]])}]
}
flow_note [format "%d taps, %d row pieces, the shortest %.2f um" $tap_count [llength [$block getRows]] $shortest]

save_stage 4_taps
