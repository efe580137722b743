# Spare cells: groups placed by query and fixed before repair

set flow_stage spares
source flow/common.tcl
open_stage 8_scan_stitch
set block [ord::get_db_block]
set prefix [flow_setting SPARE_PREFIX]
set pitch [ord::microns_to_dbu [flow_setting SPARE_PITCH]]

# Check that no cell of the design carries the spare prefix
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        error "spares: [$inst getName] already carries the spare prefix $prefix"
    }
}

# Find the masters of a group, in the order of the row
# The tie cells stand in the middle of the row, so that their nets stay
# short; the two flops stand at its ends.
proc find_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "spares: no master ${name}_ASAP7_75t_R"
    }
    return $master
}
set members {}
foreach {kind cell count} [flow_setting SPARE_GROUP] {
    for {set n 0} {$n < $count} {incr n} {
        lappend members [list ${kind}_[llength [lsearch -all -index 0 $members ${kind}_*]] [find_master $cell]]
    }
}
set flop_members [lsearch -all -inline -index 0 $members flop_*]
set gate_members [lsearch -all -inline -index 0 -not $members flop_*]
set half [expr {[llength $gate_members] / 2}]
set members [concat [lrange $flop_members 0 0] [lrange $gate_members 0 [expr {$half - 1}]] \
    [list [list tie_hi [find_master TIEHIx1]] [list tie_lo [find_master TIELOx1]]] \
    [lrange $gate_members $half end] [lrange $flop_members 1 end]]
set group_width 0
foreach member $members {
    incr group_width [[lindex $member 1] getWidth]
}
flow_note [format "a group: %d cells, %.3f um wide" [llength $members] [ord::dbu_to_microns $group_width]]

# Collect the free spans of each row
# A row piece is standard-cell area: the rows are cut around the memory
# tiles and their halos. Fixed cells (taps) and placement blockages take
# their width out of it; placed logic does not, since detailed placement
# moves it.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set taken [dict create]
proc take_span {y x_min x_max} {
    dict lappend ::taken $y [list $x_min $x_max]
}
proc take_box {box} {
    set core_y [[$::block getCoreArea] yMin]
    set first [expr {([$box yMin] - $core_y) / $::row_height}]
    set last [expr {([$box yMax] - $core_y + $::row_height - 1) / $::row_height - 1}]
    for {set k $first} {$k <= $last} {incr k} {
        take_span [expr {$core_y + $k * $::row_height}] [$box xMin] [$box xMax]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
        take_box [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    take_box [$blockage getBBox]
}

# Tell whether a span of a row is free
proc span_free {y x_min x_max} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Find the free place for a group nearest to a point
# Rows within half a pitch above or below, and starts within half a pitch
# either side, on the row's sites; the nearest free span wins. Returns
# {x y orient} or an empty list.
proc free_place {x y} {
    set best {}
    set best_distance 0
    set reach [expr {$::pitch / 2}]
    foreach entry $::rows {
        lassign $entry row_y row_x_min row_x_max orient site row_y_max
        set dy [expr {abs(($row_y + $row_y_max) / 2 - $y)}]
        if {$dy > $reach || $row_x_max - $row_x_min < $::group_width} {
            continue
        }
        set start [expr {$x - $::group_width / 2}]
        set start [expr {$row_x_min + (($start - $row_x_min) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            if {$best ne "" && $dy + $step * $site - $site >= $best_distance} {
                break
            }
            foreach sign {1 -1} {
                set x_min [expr {$start + $sign * $step * $site}]
                set x_max [expr {$x_min + $::group_width}]
                if {$x_min < $row_x_min || $x_max > $row_x_max} {
                    continue
                }
                set distance [expr {$dy + abs($x_min + $::group_width / 2 - $x)}]
                if {$best ne "" && $distance >= $best_distance} {
                    continue
                }
                if {[span_free $row_y $x_min $x_max]} {
                    set best [list $x_min $row_y $orient]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Find the box of a unit's cells: the 10th to 90th percentile of their
# centres in x and in y
proc unit_box {unit} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {[string match $unit.* [string map {\\ ""} [$inst getName]]] && [is_logic $inst]} {
            lassign [inst_centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 10} {
        error "spares: $unit has [llength $xs] cells"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] * 9 / 10}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc median_centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}
proc inside {box x y} {
    lassign $box x_min y_min x_max y_max
    expr {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max}
}

# Name the dense boxes: the matching core's region and the request
# builder's cells
set dense_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend dense_boxes [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}
foreach unit [flow_setting SPARE_DENSE_UNITS] {
    lappend dense_boxes [list $unit [unit_box $unit]]
}
foreach entry $dense_boxes {
    lassign $entry name box
    flow_note [format "dense box %s: %.1f %.1f %.1f %.1f um" $name {*}[lmap value $box {ord::dbu_to_microns $value}]]
}

# Find the bus unit's registers and the south port registers
# A south port register is a flop on the net of a port on the south edge.
set ahb_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_ahb.* [string map {\\ ""} [$inst getName]]]} {
        lappend ahb_flops $inst
    }
}
set die [$block getDieArea]
set south_flops {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [[$bterm getBBox] yMin] != [$die yMin]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend south_flops [$iterm getInst]
        }
    }
}
set south_flops [lsort -unique $south_flops]
if {![llength $ahb_flops] || ![llength $south_flops]} {
    error "spares: [llength $ahb_flops] bus unit registers and [llength $south_flops] south port registers"
}
flow_note "[llength $ahb_flops] bus unit registers, [llength $south_flops] south port registers"

# Collect the centres of the logic cells by square of the grid
# The squares are a pitch wide, centred on the base grid's points, so that
# the square of a point holds the cells that its group serves.
set cell_squares [dict create]
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    lassign [inst_centre $inst] x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend cell_squares $key [list $x $y [[$inst getMaster] isSequential]]
}

# Move a grid point to the median place of the logic around it
# The logic counted is that of the cells whose centres lie within half a
# pitch of the point in x and in y. A point with no register among them
# stands where no change could need a spare flop, and is dropped; otherwise
# it moves to the median of their centres, so that its group stands among
# the cells it serves. Returns {x y} or an empty list.
proc logic_point {x y} {
    set reach [expr {$::pitch / 2}]
    set first_i [expr {($x - $reach - [$::core xMin]) / $::pitch}]
    set first_j [expr {($y - $reach - [$::core yMin]) / $::pitch}]
    set xs {}
    set ys {}
    set registers 0
    for {set i $first_i} {$i <= $first_i + 1} {incr i} {
        for {set j $first_j} {$j <= $first_j + 1} {incr j} {
            if {![dict exists $::cell_squares [list $i $j]]} {
                continue
            }
            foreach centre [dict get $::cell_squares [list $i $j]] {
                lassign $centre cell_x cell_y sequential
                if {abs($cell_x - $x) <= $reach && abs($cell_y - $y) <= $reach} {
                    lappend xs $cell_x
                    lappend ys $cell_y
                    incr registers $sequential
                }
            }
        }
    }
    if {$registers == 0} {
        return {}
    }
    set middle [expr {[llength $xs] / 2}]
    list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

# Lay out the grid points
# The base grid covers the core at the pitch, half a pitch in from its
# edges; the offset grid adds the points halfway between inside a dense box.
# Each point then moves to the median place of the logic around it, and a
# point without logic around it is dropped.
set points {}
set empty {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set grid_points [list [list base $x $y]]
        set offset_x [expr {$x + $pitch / 2}]
        set offset_y [expr {$y + $pitch / 2}]
        foreach entry $dense_boxes {
            if {[inside [lindex $entry 1] $offset_x $offset_y]} {
                lappend grid_points [list [lindex $entry 0] $offset_x $offset_y]
                break
            }
        }
        foreach point $grid_points {
            lassign $point grid grid_x grid_y
            set place [logic_point $grid_x $grid_y]
            if {$place eq ""} {
                lappend empty $grid
            } else {
                lappend points [list $grid {*}$place]
            }
        }
    }
}
lappend points [list u_ahb {*}[median_centre $ahb_flops]]
lappend points [list south_ports {*}[median_centre $south_flops]]

# Make a group at each point that has a free place
# The tie nets are named spare_gNNN_high and spare_gNNN_low, apart from
# the tie cells' names, which a netlist may not share. Every input is tied: those of inverting gates (INV, NAND, NOR) high, all
# others low, the flops' clock, scan enable and scan input among them, so
# that every spare output rests low. Outputs stay open. Gates, buffers,
# ties and the tie nets are dont_touch; flops are not, since a dont_touch
# flop stops the clock tree builder.
set report [open $reports_dir/spares.rpt w]
puts $report [format "%5s %-12s %9s %9s" group grid x_um y_um]
set group_count 0
set dropped {}
set cell_count 0
set spare_area 0.0
foreach point $points {
    lassign $point grid x y
    set place [free_place $x $y]
    if {$place eq ""} {
        lappend dropped $grid
        continue
    }
    lassign $place x_min row_y orient
    set name [format "%sg%03d" $prefix $group_count]
    set tie_nets {}
    foreach level {hi lo} net_name [list ${name}_high ${name}_low] {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        dict set tie_nets $level $net
    }
    set x $x_min
    foreach member $members {
        lassign $member kind master
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus LOCKED
        incr x [$master getWidth]
        incr cell_count
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match tie_* $kind]} {
            [$inst findITerm [expr {$kind eq "tie_hi" ? "H" : "L"}]] connect [dict get $tie_nets [string range $kind 4 end]]
        } else {
            set level [expr {[regexp {^(inv|nand|nor)} $kind] ? "hi" : "lo"}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $tie_nets $level]
                }
            }
        }
        if {![string match flop* $kind]} {
            $inst setDoNotTouch 1
        }
    }
    dict for {level net} $tie_nets {
        $net setDoNotTouch 1
    }
    take_span $row_y $x_min $x
    puts $report [format "%5d %-12s %9.2f %9.2f" $group_count $grid [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $row_y]]
    incr group_count
}
global_connect

# Report the groups against the cell area
set logic_area [instance_area {apply {{inst} {expr {[is_logic $inst] && ![string match $::prefix* [$inst getName]]}}}}]
set summary [format "spares: %d groups of %d cells, %d cells, %.1f um2, %.2f%% of the %.1f um2 of logic; %d grid points without a register around them (%s), %d without a free place (%s)" \
    $group_count [llength $members] $cell_count $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area \
    [llength $empty] [join [lsort -unique $empty] ", "] [llength $dropped] [join [lsort -unique $dropped] ", "]]
puts $report $summary
close $report
flow_note $summary

save_stage 8_spares
