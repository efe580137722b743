# Clock tree, timing repair at SS and FF

set flow_stage cts
source flow/common.tcl
source flow/corners.tcl
open_stage_corners 10_placed
set block [ord::get_db_block]
set stage_start [clock seconds]

# Read the stage settings
# The memory lead is how far the memory clock pins run ahead of the flop
# mean (Plan of bellis_xsch, section Clock and scan). A skew bound of 0
# lets the tree builder spend no skew on timing: a trial at 30 ps left the
# latest flop 44 ps later, one at 60 ps left hold 14 ps worse.
set tree_skew [flow_setting CTS_MAX_SKEW 0]
set memory_lead [flow_setting MEMORY_CLOCK_LEAD 40]
set hold_margin [flow_setting HOLD_SLACK_MARGIN 5]

# Build the tree and its clock gates in one threshold flavour
# With LVT buffers and regular-threshold gates the latest flop came at
# 415 ps at SS on global routes; with SLVT at 326 ps (insertion limit 350),
# for about 2,800 SLVT cells.
set tree_flavour [flow_setting CLOCK_FLAVOUR]
set tree_buffers {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
    lappend tree_buffers ${size}_ASAP7_75t_$tree_flavour
}
set memory_buffer [flow_setting MEMORY_CLOCK_BUFFER BUFx6f_ASAP7_75t_$tree_flavour]
set memory_driver [flow_setting MEMORY_CLOCK_DRIVER BUFx12f_ASAP7_75t_$tree_flavour]

# Price clock wires as M5
# The kit's clock value is 51 ohm/um; the tree's wires run on M5 at 19.
# The tree builder prices its nets by their routing layers either way: a
# trial with the kit's value built the same tree to the picosecond.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corner_slack "before the tree"

# Give the clock gates the tree's threshold flavour
# Synthesis places regular-threshold gates; each gate is a stage of the
# tree, and at SS a regular-threshold ICGx1 took about as long as two
# tree buffers.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size flavour]} {
        continue
    }
    if {$flavour eq $tree_flavour} {
        continue
    }
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$tree_flavour]
    if {$master eq "NULL"} {
        error "flow: no clock gate ${size}_ASAP7_75t_$tree_flavour"
    }
    $inst swapMaster $master
    incr swapped
}
flow_note "gave $swapped clock gates the flavour $tree_flavour"

# Take the memory clock sinks off the clock net
# Each memory port's gate stands beside its macro; the tree builder would
# balance the gates with the flops' gates. The gates get their own branch
# on the built tree instead, ahead of the flops, and the memory lead is
# counted at the macro pins after them.
set memory_sinks [memory_clock_sinks]
set clock_net [$block findNet clk]
set moved_gates 0
foreach entry $memory_sinks {
    lassign $entry inst iterm sink
    if {[$sink getNet] ne $clock_net} {
        error "flow: [[$sink getInst] getName]/[[$sink getMTerm] getName] is not on the net clk"
    }
    $sink disconnect
    if {$sink ne $iterm} {
        lassign [$iterm getAvgXY] found x y
        [$sink getInst] setLocation $x $y
        incr moved_gates
    }
}
flow_note "took [llength $memory_sinks] memory clock sinks off clk; moved $moved_gates memory gates to their macro pins"

# Report where the clock gates stand against their banks
source flow/clock_tune.tcl
report_gate_places $reports_dir/cts_gate_places.rpt

# Build the tree, balanced, with as many stages to every register
# A gate is one stage more to its registers, which the tree builder
# otherwise leaves unbalanced: with banks of 8 bits and more gated, the
# same number of stages took the flop skew at SS on global routes from
# 106.5 to 71.2 ps (Run 09).
set names_before {}
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
unset_dont_use $tree_buffers
clock_tree_synthesis -buf_list $tree_buffers -max_skew $tree_skew -balance_levels
bar_repair_cells
set tree_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        lappend tree_cells $inst
    }
}
flow_note "the tree added [llength $tree_cells] cells"

# Put the tree cells of a region's registers into the region's group
# The tree builder and the detailed placer keep cells of no group out of a
# region, so every tree buffer whose loads all lie in the matching core's
# region stood outside it, at the region's edge nearest its loads: in
# release 1.0 all 97 of them, in the first layout with spare cells all 88,
# and three leaf buffers there stood at the top edge, 60 um from some of
# their flops, whose clock slew then reached 76 ps at TT against
# sign-off's 60 ps (a spare group stood where release 1.0 had put them,
# under the region's bottom edge). A tree cell whose loads are all members
# of one group, or tree cells that joined it, joins that group and moves
# to the middle of its loads, leaves first, so that it is legalized beside
# them.
proc join_tree_to_groups {tree_cells} {
    set block [ord::get_db_block]
    set group_of [dict create]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            dict set group_of [$inst getName] $group
        }
    }
    set joined 0
    set left $tree_cells
    set changed 1
    while {$changed} {
        set changed 0
        set still {}
        foreach inst $left {
            set net [[$inst findITerm Y] getNet]
            set groups {}
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set name [[$iterm getInst] getName]
                    lappend groups [expr {[dict exists $group_of $name] ? [[dict get $group_of $name] getName] : ""}]
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
                set group [$block findGroup [lindex $groups 0]]
                $group addInst $inst
                dict set group_of [$inst getName] $group
                set x 0
                set y 0
                set loads 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        lassign [$iterm getAvgXY] found load_x load_y
                        incr x $load_x
                        incr y $load_y
                        incr loads
                    }
                }
                set master [$inst getMaster]
                $inst setLocation [expr {$x / $loads - [$master getWidth] / 2}] [expr {$y / $loads - [$master getHeight] / 2}]
                incr joined
                set changed 1
            } else {
                lappend still $inst
            }
        }
        set left $still
    }
    flow_note "$joined tree cells joined the group of their loads' region and moved to the middle of their loads"
}
join_tree_to_groups $tree_cells

# Time the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Give the mean flop arrival at SS
proc flop_mean_arrival {} {
    set times {}
    foreach pin [flop_clock_pins] {
        lappend times [clock_arrival $pin ss]
    }
    return [lindex [arrival_figures $times] 3]
}

# Name the timing pin of a database pin
proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {[ \\[ ] \\] \\ {}} $name]]
}

# Give the gate or port above a tree cell: its clock domain
proc clock_domain {inst tree_names} {
    while {[dict exists $tree_names [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst $driver
    }
    return [$inst getName]
}

# Give the clock arrival at the output of each tree cell, with its place
# Taps are the outputs of the cells that the tree builder added on the
# free clock, above every clock gate: a memory branch hung below a
# register bank's gate would get that bank's enable as well as its own
# (in the first layout with memory gates, group 3's register file hung
# below a gate of u_enqueue and lost its clock edges).
proc tree_taps {tree_cells} {
    set tree_names {}
    foreach inst $tree_cells {
        dict set tree_names [$inst getName] 1
    }
    set taps {}
    foreach inst $tree_cells {
        if {[clock_domain $inst $tree_names] ne "clk"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set time [clock_arrival [timing_pin $iterm] ss]
            if {$time eq ""} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend taps [list $iterm $time [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    return $taps
}

# Choose the tap whose arrival plus the branch delay is nearest the aim
# The branch delay was measured from a tap at a known distance; the wire
# to another tap adds or saves about wire_rate ps a micron, for a wire
# driven by the branch's own driver. Taps beyond the reach are left out,
# where that rate no longer holds; a small price on distance breaks ties
# toward near taps.
proc nearest_tap {taps aim branch_delay distance x y reach} {
    set wire_rate 0.3
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap iterm time tap_x tap_y
        set tap_distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$tap_distance > $reach} {
            continue
        }
        set delay [expr {$branch_delay + $wire_rate * ($tap_distance - $distance)}]
        set cost [expr {abs($time + $delay - $aim) + 0.02 * $tap_distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    return $best
}

# Give the arrival at every flop clock pin, by instance name
proc flop_arrivals {} {
    set arrivals {}
    foreach pin [flop_clock_pins] {
        dict set arrivals [get_full_name [$pin instance]] [clock_arrival $pin ss]
    }
    return $arrivals
}

# Give the latest flop arrival on the net that a tree cell drives
proc leaf_latest {inst arrivals} {
    set latest ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[dict exists $arrivals $name]} {
            set time [dict get $arrivals $name]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    return $latest
}

# Pull the first buffers behind late clock gates up to their gates
# An ICGx1 drives a long wire slowly; the tree builder places the buffers
# behind a gate at the middle of their loads, often tens of microns away.
# Beside the gate, a buffer takes that wire with more drive.
proc pull_gate_buffers {tree_cells late_margin} {
    set tree_names {}
    foreach inst $tree_cells {
        dict set tree_names [$inst getName] 1
    }
    set arrivals [flop_arrivals]
    lassign [arrival_figures [dict values $arrivals]] count least largest mean
    set late_gates {}
    foreach inst $tree_cells {
        set latest [leaf_latest $inst $arrivals]
        if {$latest ne "" && $latest > $mean + $late_margin} {
            set domain [clock_domain $inst $tree_names]
            dict set late_gates $domain 1
        }
    }
    set pulled 0
    set block [ord::get_db_block]
    foreach name [dict keys $late_gates] {
        set gate [$block findInst $name]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        lassign [[$gate findITerm GCLK] getAvgXY] found x y
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $tree_names [$inst getName]] && [$iterm isInputSignal]} {
                $inst setLocation $x $y
                incr pulled
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [arrival_figures [dict values [flop_arrivals]]] count least largest mean
    flow_note [format "pulled %d buffers behind %d late gates: flops %.1f to %.1f ps, mean %.1f ps" $pulled [dict size $late_gates] $least $largest $mean]
}

# Give the half perimeter of a net's pins, in microns
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Strengthen the tree's weak buffers on long wires
# The tree builder balances on estimated wires, and puts BUFx4 to BUFx8 on
# nets of 50 um and more behind clock gates, such as the gate of the
# snapshot registers; routed, each such stage took about 50 ps and the
# registers behind it came 40 to 50 ps after the flop mean. A BUFx12f
# drives those wires at about half that delay.
proc strengthen_long_branches {tree_cells span_limit flavour} {
    set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
    set weak [list BUFx4_ASAP7_75t_$flavour BUFx6f_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour]
    set sized 0
    foreach inst $tree_cells {
        if {[[$inst getMaster] getName] ni $weak} {
            continue
        }
        if {[net_span [[$inst findITerm Y] getNet]] > $span_limit} {
            $inst swapMaster $strong
            incr sized
        }
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [arrival_figures [dict values [flop_arrivals]]] count least largest mean
    flow_note [format "strengthened %d tree buffers on nets over %.0f um: flops %.1f to %.1f ps, mean %.1f ps" $sized $span_limit $least $largest $mean]
}

# Size the clock gates by their loads
# The tree builder leaves every gate at the size that synthesis gave it.
size_gates_by_load [flow_setting CLOCK_SLEW_LIMIT]

# Trim the tail of late flops
set long_branch [flow_setting LONG_CLOCK_BRANCH 40]
if {$long_branch > 0} {
    strengthen_long_branches $tree_cells $long_branch $tree_flavour
}
pull_gate_buffers $tree_cells [flow_setting LATE_LEAF_MARGIN 12]
lift_late_gates [flow_setting LATE_GATE_MARGIN 30]

# Give each memory a branch: a driver at its tap, a buffer at its gates
# The driver keeps the long wire off the tree's own nets; the buffer sits
# beside the memory gates, which sit beside the clock pins.
set memory_branches {}
foreach entry $memory_sinks {
    lassign $entry inst iterm sink
    dict lappend memory_branches [$inst getName] [list $iterm $sink]
}
foreach cell [list $memory_buffer $memory_driver] {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "flow: no cell $cell"
    }
}
set index 0
set branches {}
dict for {name entries} $memory_branches {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_buffer] memory_clock_buffer_$index]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $memory_driver] memory_clock_driver_$index]
    set pin_net [odb::dbNet_create $block memory_clock_$index]
    set branch_net [odb::dbNet_create $block memory_clock_branch_$index]
    foreach net [list $pin_net $branch_net] {
        $net setSigType CLOCK
    }
    set iterms {}
    foreach pair $entries {
        lassign $pair iterm sink
        $sink connect $pin_net
        lappend iterms $iterm
    }
    [$buffer findITerm Y] connect $pin_net
    [$buffer findITerm A] connect $branch_net
    [$driver findITerm Y] connect $branch_net
    lassign [[lindex $iterms 0] getAvgXY] found x y
    foreach cell [list $buffer $driver] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    dict set branches $name [list $buffer $driver $iterms]
    incr index
}
flow_note "gave [dict size $branches] memories a clock branch each"

# Legalize the memory buffers before the taps are chosen
detailed_placement
global_connect

# Size the memory gates by their macro pins
estimate_parasitics -placement
size_gates_by_load [flow_setting CLOCK_SLEW_LIMIT] memories

# Hang each branch driver on the tree, then correct by the delay it shows
# The first pass guesses the branch delay from tap to memory pin; later
# passes take the delay that the pass before measured, and move each
# driver to its tap.
set taps [tree_taps $tree_cells]
set flop_mean [flop_mean_arrival]
set aim [expr {$flop_mean - $memory_lead}]
flow_note [format "flop mean at SS %.1f ps, memory aim %.1f ps, %d taps" $flop_mean $aim [llength $taps]]
set reach [flow_setting MEMORY_TAP_REACH 120]
set branch_taps {}
set best_taps {}
foreach pass {1 2 3 4 5} {
    dict for {name branch} $branches {
        lassign $branch buffer driver iterms
        set input [$driver findITerm A]
        lassign [[$buffer findITerm A] getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        if {$pass == 1} {
            set branch_delay 70.0
            set distance 0.0
        } else {
            set tap_iterm [dict get $branch_taps $name]
            set tap_time [clock_arrival [timing_pin $tap_iterm] ss]
            set pin_time [clock_arrival [timing_pin [lindex $iterms 0]] ss]
            set branch_delay [expr {$pin_time - $tap_time}]
            lassign [$tap_iterm getAvgXY] found tap_x tap_y
            set distance [expr {abs([ord::dbu_to_microns $tap_x] - $x) + abs([ord::dbu_to_microns $tap_y] - $y)}]
        }
        set tap [nearest_tap $taps $aim $branch_delay $distance $x $y $reach]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set tap_iterm [lindex $tap 0]
        $input connect [$tap_iterm getNet]
        lassign [$tap_iterm getAvgXY] found tap_x tap_y
        $driver setLocation $tap_x $tap_y
        dict set branch_taps $name $tap_iterm
    }
    detailed_placement
    estimate_parasitics -placement
    set flop_mean [flop_mean_arrival]
    set aim [expr {$flop_mean - $memory_lead}]
    set worst 0.0
    dict for {name branch} $branches {
        lassign $branch buffer driver iterms
        set tap_iterm [dict get $branch_taps $name]
        set pin_time [clock_arrival [timing_pin [lindex $iterms 0]] ss]
        set miss [expr {$pin_time - $aim}]
        if {abs($miss) > abs($worst)} {
            set worst $miss
        }
        if {![dict exists $best_taps $name] || abs($miss) < [lindex [dict get $best_taps $name] 1]} {
            dict set best_taps $name [list $tap_iterm [expr {abs($miss)}]]
        }
        lassign [$tap_iterm getAvgXY] found tap_x tap_y
        lassign [[$buffer findITerm A] getAvgXY] found x y
        flow_note [format "  %s: tap at %.1f ps, %.0f um away, memory pin at %.1f ps, %+.1f ps from the aim" \
            [string map {\\ {}} $name] [clock_arrival [timing_pin $tap_iterm] ss] \
            [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] $pin_time $miss]
    }
    flow_note [format "memory branches, pass %d: flop mean %.1f ps, farthest memory pin %+.1f ps from its aim" $pass $flop_mean $worst]
}

# Keep each branch on the tap that came nearest its aim
dict for {name branch} $branches {
    lassign $branch buffer driver iterms
    set tap_iterm [lindex [dict get $best_taps $name] 0]
    set input [$driver findITerm A]
    $input disconnect
    $input connect [$tap_iterm getNet]
    lassign [$tap_iterm getAvgXY] found tap_x tap_y
    $driver setLocation $tap_x $tap_y
}
detailed_placement
estimate_parasitics -placement
set flop_mean [flop_mean_arrival]
set worst 0.0
dict for {name branch} $branches {
    set miss [expr {[clock_arrival [timing_pin [lindex $branch 2 0]] ss] - ($flop_mean - $memory_lead)}]
    if {abs($miss) > abs($worst)} {
        set worst $miss
    }
}
flow_note [format "memory branches kept: flop mean %.1f ps, farthest memory pin %+.1f ps from its aim" $flop_mean $worst]

# Connect the supplies of the new cells
global_connect

# Report the tree before repair
write_clock_report $reports_dir/cts_clock_tree.rpt "the tree before repair"
report_corner_slack "after the tree"

# Repair setup, then hold at both corners, with SLVT allowed
# The hold buffers are the cells that hold repair adds.
free_repair_cells
repair_timing -setup -setup_margin [flow_setting SETUP_SLACK_MARGIN]
set names_before {}
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_cells
        set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
bar_repair_cells

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the repaired timing and the tree
set repaired [report_corner_slack "after repair"]
write_clock_report $reports_dir/cts_clock.rpt "the repaired tree"
lassign [cell_mix] cell_count cell_area slvt_count
set summary [format "cts: %d cells, cell area %.1f um2, SLVT %.1f%% of cells, hold cells %d (%.1f um2, %.2f%% of cell area), run %d s" \
    $cell_count $cell_area [expr {100.0 * $slvt_count / max($cell_count, 1)}] \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] [expr {[clock seconds] - $stage_start}]]
set channel [open $reports_dir/cts_summary.rpt w]
puts $channel $summary
dict for {corner figures} $repaired {
    puts $channel [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" [string toupper $corner] {*}$figures]
}
close $channel
flow_note $summary

save_stage 11_cts
