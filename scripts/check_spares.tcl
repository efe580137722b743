# Spare cells of the final layout against the plan

# Read the inputs
# MEASURE_DB: the database to check, the final layout unless given;
# SPARES_REPORT: the report to write, if given. The check reads no flow
# setting (flow/config.tcl): it holds the layout to the plan's figures
# below, so that a wrong setting of the flow is caught.
set database [expr {[info exists ::env(MEASURE_DB)] && $::env(MEASURE_DB) ne "" ? $::env(MEASURE_DB) : "build/flow/results/final.odb"}]
set passed 0
set failed 0
set report_lines {}

# Name the plan's figures (Plan of bellis_xsch, section Spare cells)
# Groups of 18 RVT cells named spare_gNNN_<kind>_<n>, with the group's
# tie cells spare_gNNN_tie_hi and spare_gNNN_tie_lo driving the nets
# spare_gNNN_high and spare_gNNN_low. Every input of an inverting gate (INV, NAND, NOR) is on the
# group's tie-high net, every other input (the flops' D, SE, SI and CLK
# among them) on its tie-low net; outputs are open. The cells are fixed;
# gates, buffers, ties and tie nets are dont_touch, flops are not.
# The count of groups is what the flow gives on the final layout. The
# distance bounds are the largest distances measured on the final layout
# with spares, plus a margin of 10 percent, rounded up to a whole um. Of
# release 2.4 (Run 24): 178 groups; register to free spare flop 18.74 um
# (21), free spare flop to a leaf of the ungated clock 30.24 um (34). The
# figures of earlier releases are in the plan (Plan of bellis_xsch,
# section Spare cells).
set plan_prefix spare_
set plan_groups 178
set plan_flavour _ASAP7_75t_R
set plan_group {
    flop SDFHx1 2
    inv INVx1 2
    inv INVx2 1
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    and2 AND2x2 1
    ao21 AO21x1 1
    ao32 AO32x1 1
    oa211 OA211x2 1
    buf BUFx2 2
    buf BUFx4 1
    tie_hi TIEHIx1 1
    tie_lo TIELOx1 1
}
set plan_register_distance 21.0
set plan_clock_distance 34.0
# A change from spares takes at most the plan's estimate for release 1.2
# (Plan of bellis_xsch, section Release 1.2): 9 cells and one more
# buffer for hold or slew.
set plan_used_max 10

# Name a group's tie net of a level (hi or lo)
proc tie_net {group level} {
    return "$::plan_prefix${group}_[expr {$level eq "hi" ? "high" : "low"}]"
}

# Print a line and keep it for the report
proc note {text} {
    global report_lines
    puts "spares: $text"
    lappend report_lines "spares: $text"
}

# Record one item's outcome
proc judge {item ok text} {
    global passed failed
    if {$ok} {
        incr passed
        note "PASS $item: $text"
    } else {
        incr failed
        note "FAIL $item: $text"
    }
}

# Write the report and end with the outcome
proc finish {} {
    global passed failed report_lines
    note "$passed passed, $failed failed"
    if {[info exists ::env(SPARES_REPORT)] && $::env(SPARES_REPORT) ne ""} {
        set channel [open $::env(SPARES_REPORT) w]
        puts $channel [join $report_lines "\n"]
        close $channel
        puts "spares: report in $::env(SPARES_REPORT)"
    }
    exit [expr {$failed > 0}]
}

# Give the first offenders of a list, or nothing
proc first {list {count 5}} {
    if {![llength $list]} {
        return ""
    }
    set text [join [lrange $list 0 [expr {$count - 1}]] "; "]
    if {[llength $list] > $count} {
        append text "; ..."
    }
    return ": $text"
}

# Convert database units to um
proc um {value} {
    expr {double($value) / $::dbu}
}

# Give the name of an iterm's net, or "" if it has none
proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Sort an iterm into input, output or supply
proc pin_role {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        return supply
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
        return output
    }
    return input
}

# Give the centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the tie level that the plan asks of a spare's inputs by its master
proc tie_level {master} {
    expr {[regexp {^(INV|NAND|NOR)} $master] ? "hi" : "lo"}
}

# Open the database
if {![file isfile $database]} {
    judge setup 0 "MEASURE_DB names no file: '$database'"
    finish
}
puts "spares: reading $database, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "spare cells of $database against the plan: prefix $plan_prefix, $plan_groups groups"

# ---------------------------------------------------------------- groups

# Collect every instance and net that carries the prefix
# An instance named spare_gNNN_<member> belongs to group gNNN; any other
# prefixed name belongs to no group, and fails.
set spares {}
set group_members [dict create]
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $plan_prefix* $name]} {
        continue
    }
    lappend spares $inst
    if {[regexp "^${plan_prefix}(g\[0-9\]+)_(.+)\$" $name -> group member]} {
        dict set group_members $group $member [[$inst getMaster] getName]
    } else {
        lappend strays $name
    }
}
set spare_nets {}
foreach net [$block getNets] {
    if {[string match $plan_prefix* [$net getName]]} {
        lappend spare_nets $net
    }
}

# Read the cells that a metal-only change took (SPARES_USED, if given)
# Each line names a spare as the spare stage created it and its name now:
# the change may rename a spare flop to the register it becomes. A used
# cell still counts in its group; in place of the tie and open rules it is
# held to being joined to the logic (spares.used).
set used [dict create]
set used_wrong {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file isfile $::env(SPARES_USED)]} {
        judge setup 0 "SPARES_USED names no file: '$::env(SPARES_USED)'"
        finish
    }
    set channel [open $::env(SPARES_USED) r]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2} {
            judge setup 0 "SPARES_USED line '$line' is not a former name and a name now"
            finish
        }
        lassign $line former now
        dict set used $former $now
    }
    close $channel
    note "[dict size $used] spares taken by a change, listed in $::env(SPARES_USED)"
}
dict for {former now} $used {
    if {![regexp "^${plan_prefix}(g\[0-9\]+)_(.+)\$" $former -> group member]} {
        lappend used_wrong "$former is no spare name"
        continue
    }
    set inst [$block findInst $now]
    if {$inst eq "NULL"} {
        lappend used_wrong "$former: no cell $now"
        continue
    }
    if {$now ne $former} {
        if {[$block findInst $former] ne "NULL"} {
            lappend used_wrong "$former still exists beside $now"
        }
        dict set group_members $group $member [[$inst getMaster] getName]
    }
}

# Give the plan's masters of a member kind, sorted
set plan_masters {}
set plan_kinds [dict create]
foreach {kind cell count} $plan_group {
    for {set n 0} {$n < $count} {incr n} {
        lappend plan_masters $cell$plan_flavour
        dict lappend plan_kinds $kind $cell$plan_flavour
    }
}
set plan_masters [lsort $plan_masters]
set plan_text [join [lmap {kind cell count} $plan_group {expr {"$count $cell"}}] ", "]

# Check the count of groups and each group's masters
# A member's kind is its name without the running number (inv_2 is an
# inv, tie_hi a tie_hi); its master must be one that the plan gives that
# kind, and the group's masters together must be the plan's.
set wrong {}
foreach name $strays {
    lappend wrong "$name belongs to no group"
}
dict for {group members} $group_members {
    set masters [lsort [dict values $members]]
    if {$masters ne $plan_masters} {
        set extra {}
        set missing $plan_masters
        foreach master $masters {
            set at [lsearch -exact $missing $master]
            if {$at < 0} {
                lappend extra $master
            } else {
                set missing [lreplace $missing $at $at]
            }
        }
        lappend wrong "$plan_prefix$group has [llength $masters] cells[expr {[llength $extra] ? ", not in the plan [join $extra { }]" : ""}][expr {[llength $missing] ? ", missing [join $missing { }]" : ""}]"
        continue
    }
    dict for {member master} $members {
        set kind [regsub {_[0-9]+$} $member ""]
        if {![dict exists $plan_kinds $kind] || $master ni [dict get $plan_kinds $kind]} {
            lappend wrong "$plan_prefix${group}_$member is $master"
        }
    }
}
# The stage numbers the groups from 0: name the numbers missing below the
# highest, which tells a removed group.
set group_count [dict size $group_members]
set numbers [lmap group [dict keys $group_members] {scan [string range $group 1 end] %d}]
set missing {}
if {[llength $numbers]} {
    for {set n 0} {$n < [tcl::mathfunc::max {*}$numbers]} {incr n} {
        if {$n ni $numbers} {
            lappend missing [format g%03d $n]
        }
    }
}
if {[llength $missing]} {
    lappend wrong "numbers missing: [join [lrange $missing 0 4] { }][expr {[llength $missing] > 5 ? " ..." : ""}]"
}
judge spares.groups [expr {$group_count == $plan_groups && ![llength $wrong]}] \
    "[llength $spares] prefixed cells in $group_count groups, plan $plan_groups groups of [llength $plan_masters] cells ($plan_text, all $plan_flavour)[first $wrong]"

# ---------------------------------------------------------------- ties and outputs

# Check each prefixed instance's pins
# A tie cell's output must be on its group's tie net of its level; every
# other output open; every input on its group's tie net of the level of
# its master. An instance is tied when all its inputs are right, open
# when all its outputs are.
set tie_wrong {}
set output_wrong {}
set tied [dict create]
set open [dict create]
foreach inst $spares {
    set name [$inst getName]
    if {[dict exists $used $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set group ""
    regexp "^${plan_prefix}(g\[0-9\]+)_" $name -> group
    set tie_cell [regexp {^TIE(HI|LO)} $master -> tie_kind]
    dict set tied $name 1
    dict set open $name 1
    foreach iterm [$inst getITerms] {
        set role [pin_role $iterm]
        set pin [[$iterm getMTerm] getName]
        set net [net_name $iterm]
        if {$role eq "output"} {
            if {$net eq ""} {
                if {$tie_cell} {
                    lappend tie_wrong "$name ($master) drives no net from $pin"
                }
                continue
            }
            if {$tie_cell && $group ne "" && $net eq [tie_net $group [string tolower $tie_kind]]} {
                continue
            }
            dict set open $name 0
            lappend output_wrong "$name ($master) drives $net from $pin"
        } elseif {$role eq "input"} {
            set level [tie_level $master]
            if {$group eq "" || $net ne [tie_net $group $level]} {
                dict set tied $name 0
                lappend tie_wrong "$name/$pin ($master) is on [expr {$net eq "" ? "no net" : $net}], not on the tie-$level net of its group"
            }
        }
    }
}

# Check each prefixed net: one group's tie net, driven by that group's tie
# cell of its level alone and reaching only that group's spare inputs
# Inputs of the wrong level are reported with the instances above.
set good_nets [dict create]
foreach net $spare_nets {
    set name [$net getName]
    if {![regexp "^${plan_prefix}(g\[0-9\]+)_(high|low)\$" $name -> group level_name]} {
        lappend tie_wrong "net $name is no tie net of a group"
        continue
    }
    set level [expr {$level_name eq "high" ? "hi" : "lo"}]
    set drivers {}
    set strangers {}
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        set role [pin_role $iterm]
        if {$role eq "output"} {
            lappend drivers $inst_name
        } elseif {![string match "$plan_prefix${group}_*" $inst_name]} {
            lappend strangers "$inst_name/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend strangers "port [$bterm getName]"
    }
    set tie_master [expr {$level eq "hi" ? "TIEHIx1" : "TIELOx1"}]
    set tie_inst [$block findInst $plan_prefix${group}_tie_$level]
    set tie_ok [expr {$tie_inst ne "NULL" && [[$tie_inst getMaster] getName] eq "$tie_master$plan_flavour"}]
    if {$drivers ne [list $plan_prefix${group}_tie_$level] || !$tie_ok} {
        lappend tie_wrong "net $name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not by its group's $tie_master alone"
    } elseif {[llength $strangers]} {
        lappend tie_wrong "net $name reaches [join [lrange $strangers 0 2] {, }] outside its group"
    } else {
        dict set good_nets $name 1
    }
}
foreach group [dict keys $group_members] {
    foreach level {hi lo} {
        if {[$block findNet [tie_net $group $level]] eq "NULL"} {
            lappend tie_wrong "group $group has no net [tie_net $group $level]"
        }
    }
}
set tied_count [llength [lmap {name ok} $tied {expr {$ok ? $name : [continue]}}]]
judge spares.ties [expr {![llength $tie_wrong]}] \
    "$tied_count of [llength $spares] prefixed cells with every input on their group's tie net of their level; [dict size $good_nets] of [llength $spare_nets] prefixed nets driven by their group's tie cell alone and reaching that group's spares alone[first $tie_wrong]"
set open_count [llength [lmap {name ok} $open {expr {$ok ? $name : [continue]}}]]
judge spares.outputs [expr {![llength $output_wrong]}] \
    "$open_count of [llength $spares] prefixed cells drive no net but their group's tie net (tie cells) or none at all (all others)[first $output_wrong]"

# Check each used cell: every input on a net of the logic (no tie net),
# every output driving a net that another cell reads, and fixed in place
if {[dict size $used]} {
    dict for {former now} $used {
        set inst [$block findInst $now]
        if {$inst eq "NULL"} {
            continue
        }
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
            lappend used_wrong "$now is [$inst getPlacementStatus]"
        }
        foreach iterm [$inst getITerms] {
            set role [pin_role $iterm]
            set pin [[$iterm getMTerm] getName]
            set net [net_name $iterm]
            if {$role eq "input" && ($net eq "" || [string match $plan_prefix* $net])} {
                lappend used_wrong "$now/$pin is on [expr {$net eq "" ? "no net" : $net}], not on the logic"
            } elseif {$role eq "output"} {
                if {$net eq "" || [llength [[$iterm getNet] getITerms]] < 2} {
                    lappend used_wrong "$now/$pin drives [expr {$net eq "" ? "no net" : "no cell from $net"}]"
                }
            }
        }
    }
    if {[dict size $used] > $plan_used_max} {
        lappend used_wrong "[dict size $used] cells taken, the plan allows $plan_used_max"
    }
    judge spares.used [expr {![llength $used_wrong]}] \
        "[dict size $used] cells taken by a change (at most $plan_used_max): [join [lmap {former now} $used {expr {$former eq $now ? $former : "$former (now $now)"}}] {, }]; each fixed, its inputs on the logic's nets and its outputs read[first $used_wrong]"
} else {
    note "INFO spares.used: no list of cells taken by a change (SPARES_USED unset): every prefixed cell is held to the tie and open rules"
}

# ---------------------------------------------------------------- fixed

# Check the placement status and dont_touch of each spare and tie net
set wrong {}
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend wrong "$name is [$inst getPlacementStatus]"
    }
    set flop [string match SDFH* $master]
    if {$flop && [$inst isDoNotTouch]} {
        lappend wrong "flop $name is dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
        lappend wrong "$name ($master) is not dont_touch"
    }
}
foreach net $spare_nets {
    if {![$net isDoNotTouch]} {
        lappend wrong "net [$net getName] is not dont_touch"
    }
}
judge spares.fixed [expr {[llength $spares] > 0 && ![llength $wrong]}] \
    "[llength $spares] prefixed cells LOCKED or FIRM, gates, buffers and ties dont_touch, flops not; [llength $spare_nets] prefixed nets dont_touch[first $wrong]"

# ---------------------------------------------------------------- clock tree

# Walk the clock tree from the port clk
# Its nets are those reached through buffers, inverters and clock gates
# (ICG, by their clock pin). A leaf of the ungated clock is a buffer or
# inverter with no clock gate between it and the port, whose output net
# reaches scan flop clock pins directly.
set tree_nets [dict create]
set leaves [dict create]
set clock_port [$block findBTerm clk]
set queue {}
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
    lappend queue [list [$clock_port getNet] 0]
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    if {[dict exists $tree_nets [$net getName]]} {
        continue
    }
    dict set tree_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[pin_role $iterm] ne "input"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set next_gated $gated
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set next_gated 1
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[pin_role $output] ne "output" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend queue [list [$output getNet] $next_gated]
            if {!$next_gated && ![string match ICG* $master]} {
                foreach sink [[$output getNet] getITerms] {
                    if {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getSigType] eq "CLOCK"} {
                        dict set leaves [$inst getName] $inst
                        break
                    }
                }
            }
        }
    }
}

# Check that no pin of a spare is on a clock tree net
set wrong {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [net_name $iterm]
        if {$net ne "" && [dict exists $tree_nets $net]} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on $net"
        }
    }
}
judge spares.clock_tree [expr {[dict size $tree_nets] > 0 && ![llength $wrong]}] \
    "[dict size $tree_nets] clock tree nets from the port clk ([dict size $leaves] leaves of the ungated clock), [llength $wrong] pins of prefixed cells on them[first $wrong]"

# Check that no spare flop is on a scan chain: SI on its tie net, QN open
set wrong {}
set spare_flops {}
foreach inst $spares {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $used $name]} {
        continue
    }
    lappend spare_flops $inst
    set group ""
    regexp "^${plan_prefix}(g\[0-9\]+)_" $name -> group
    set scan_in [$inst findITerm SI]
    set output [$inst findITerm QN]
    if {$scan_in eq "NULL" || $group eq "" || [net_name $scan_in] ne [tie_net $group lo]} {
        lappend wrong "$name/SI on [expr {$scan_in eq "NULL" || [net_name $scan_in] eq "" ? "no net" : [net_name $scan_in]}]"
    }
    if {$output eq "NULL" || [net_name $output] ne ""} {
        lappend wrong "$name/QN on [expr {$output eq "NULL" ? "no pin" : [net_name $output]}]"
    }
}
judge spares.chains [expr {![llength $wrong]}] \
    "[llength $spare_flops] prefixed flops, [llength $wrong] pins of them on a scan chain[first $wrong]"

# ---------------------------------------------------------------- distances

# Find the free flops: spare flops whose inputs are tied, on a tie net
# that is right, and whose output is open
set free_flops {}
foreach inst $spare_flops {
    set name [$inst getName]
    if {[dict exists $used $name] || ![dict get $tied $name] || ![dict get $open $name]} {
        continue
    }
    set group ""
    regexp "^${plan_prefix}(g\[0-9\]+)_" $name -> group
    if {[dict exists $good_nets [tie_net $group lo]]} {
        lappend free_flops $inst
    }
}
set free_groups [llength [lsort -unique [lmap inst $free_flops {regsub {_flop_[0-9]+$} [$inst getName] ""}]]]

# Find the nearest of a set of points, Manhattan, in database units
# Returns {distance index} of the nearest point; the points are given as
# two lists of x and y.
proc nearest {x y xs ys} {
    set best -1
    set best_index -1
    set index 0
    foreach px $xs py $ys {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set best_index $index
        }
        incr index
    }
    list $best $best_index
}

# Check the distance of every register to the nearest free flop
# The registers are the scan flops (SDFH) without the prefix; the
# memories are left out: their clocked pins lie at their edges, far from
# their centres, and a spare flop does not stand in for one.
set free_xs {}
set free_ys {}
foreach inst $free_flops {
    lassign [centre $inst] x y
    lappend free_xs $x
    lappend free_ys $y
}
set register_count 0
set largest -1
set largest_register ""
set largest_flop ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $plan_prefix* [$inst getName]]} {
        continue
    }
    incr register_count
    if {![llength $free_flops]} {
        continue
    }
    lassign [nearest {*}[centre $inst] $free_xs $free_ys] distance index
    if {$distance > $largest} {
        set largest $distance
        set largest_register [$inst getName]
        set largest_flop [[lindex $free_flops $index] getName]
    }
}
if {$register_count == 0 || ![llength $free_flops]} {
    set register_distance ""
    judge spares.distance_flop 0 "cannot be measured: $register_count registers, [llength $free_flops] free spare flops"
} else {
    set register_distance [um $largest]
    judge spares.distance_flop [expr {$register_distance <= $plan_register_distance}] \
        [format "%d scan flops without the prefix (memories left out), %d free spare flops in %d groups: the farthest register %s lies %.2f um from the nearest, %s, at most %.0f um" \
            $register_count [llength $free_flops] $free_groups $largest_register $register_distance $largest_flop $plan_register_distance]
}

# Check the distance of every free flop to the nearest leaf of the
# ungated clock
set leaf_xs {}
set leaf_ys {}
set leaf_names [dict keys $leaves]
dict for {name inst} $leaves {
    lassign [centre $inst] x y
    lappend leaf_xs $x
    lappend leaf_ys $y
}
set largest -1
foreach inst $free_flops {
    lassign [nearest {*}[centre $inst] $leaf_xs $leaf_ys] distance index
    if {$distance > $largest} {
        set largest $distance
        set largest_flop [$inst getName]
        set largest_leaf [lindex $leaf_names $index]
    }
}
if {![llength $leaf_names]} {
    set clock_distance ""
    judge spares.distance_clock 0 \
        "no clock tree: of the [dict size $tree_nets] nets reached from the port clk, none is driven by a buffer or inverter ahead of the clock gates and reaches scan flop clock pins (a layout before clock tree synthesis?)"
} elseif {![llength $free_flops]} {
    set clock_distance ""
    judge spares.distance_clock 0 "cannot be measured: no free spare flops"
} else {
    set clock_distance [um $largest]
    judge spares.distance_clock [expr {$clock_distance <= $plan_clock_distance}] \
        [format "%d free spare flops, %d leaves of the ungated clock: the farthest flop %s lies %.2f um from the nearest leaf, %s, at most %.0f um" \
            [llength $free_flops] [llength $leaf_names] $largest_flop $clock_distance $largest_leaf $plan_clock_distance]
}

# ---------------------------------------------------------------- summary

# Sum the area of the spares against the other standard cells
# Standard cells are the logic cells of the kit's classes CORE, CORE_TIEHIGH
# and CORE_TIELOW: no memories, taps, fill or decap cells.
set spare_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match $plan_prefix* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set other_area [expr {$other_area + $area}]
    }
}
note [format "INFO summary: %d groups, %d prefixed cells (%d flops, %d free), %.1f um2, %.2f%% of the %.1f um2 of other standard cells; farthest register %s um, farthest free flop from a clock leaf %s um" \
    $group_count [llength $spares] [llength $spare_flops] [llength $free_flops] $spare_area \
    [expr {$other_area > 0 ? 100.0 * $spare_area / $other_area : 0.0}] $other_area \
    [expr {$register_distance eq "" ? "-" : [format %.2f $register_distance]}] \
    [expr {$clock_distance eq "" ? "-" : [format %.2f $clock_distance]}]]

finish
