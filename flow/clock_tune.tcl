# Clock tree sizing, after the tree and on global routes

# The tree builder balances its branches on estimated wires and leaves the
# clock gates at the size that synthesis gave them. On extracted wires of
# the first routed layout the flops at SS spread over 96 ps: 117
# registers, all behind 5-bit clock gates and commit gates of u_match,
# came 35 to 70 ps after the flop mean, and the memory pins lay 29 to 58
# ps before it, against an aim of 40. These procedures report where the
# gates stand, size the gates by their loads after the tree, and size the
# late gates, the late and early leaf buffers and the memory branch cells
# by the arrivals on global routes.

# Give the arrival at SS of every flop clock pin, by instance name
proc tune_flop_arrivals {} {
    set arrivals {}
    foreach pin [flop_clock_pins] {
        dict set arrivals [get_full_name [$pin instance]] [clock_arrival $pin ss]
    }
    return $arrivals
}

# Give the mean of a dict's values
proc tune_mean {values} {
    return [lindex [arrival_figures $values] 3]
}

# Name the flops that a clock gate drives, through tree buffers
proc gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                lappend registers [string map {\\ {}} [$inst getName]]
            }
        }
    }
    return $registers
}

# Give how far a gate's registers arrive after the flop mean
proc gate_lateness {registers arrivals flop_mean} {
    set times {}
    foreach name $registers {
        if {[dict exists $arrivals $name]} {
            lappend times [dict get $arrivals $name]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tune_mean $times] - $flop_mean}]
}

# Time the layout again after a change
# The tree stage has placed wires only; the global route stage sets
# ::tune_wires to global_routing.
set ::tune_wires placement
proc tune_retime {} {
    estimate_parasitics -$::tune_wires
}

# Give the slew at the clock output of a tree cell, in ps, at SS
proc driver_slew {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set name "[string map {[ \\[ ] \\] \\ {}} [$inst getName]]/$output"
    return [get_property [get_pins $name] slew_max]
}

# Report how far each clock gate stands from its bank
# The distance runs from the gate's clock output to the centre of the
# clock pins that it drives, before the tree puts buffers between them.
# Placement puts a gate near the logic of its enable and lets its clock
# output cross to its bank (a median of 25 um, up to 145 um). Moving the
# gates to their banks before the tree was tried and is not done: the
# commit rows' gates then came 60 to 74 ps after the flop mean, where
# they had come within 30 ps (Run 09).
proc report_gate_places {file} {
    set channel [open $file w]
    puts $channel "clock gates: distance (um) from the gate to the centre of its bank, and the bank's half perimeter"
    set distances {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend xs [ord::dbu_to_microns $x]
                lappend ys [ord::dbu_to_microns $y]
            }
        }
        if {![llength $xs]} {
            continue
        }
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
        set distance [expr {abs([ord::dbu_to_microns $gate_x] - $centre_x) + abs([ord::dbu_to_microns $gate_y] - $centre_y)}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lappend distances $distance
        puts $channel [format "  %-60s %4d pins %7.1f %7.1f" [string map {\\ {}} [$inst getName]] [llength $xs] $distance $span]
    }
    set sorted [lsort -real $distances]
    set count [llength $sorted]
    set median [lindex $sorted [expr {$count / 2}]]
    set largest [lindex $sorted end]
    puts $channel [format "%d gates: median %.1f um, largest %.1f um" $count $median $largest]
    close $channel
    flow_note [format "clock gates stand a median %.1f um (largest %.1f um) from the centre of their banks" $median $largest]
}

# Size each clock gate by its load
# Each gate takes the smallest size whose output slew at SS is within
# limit ps on the wires estimated, or the largest size where none is.
# The gates come from synthesis as ICGx1, whatever their load. kind
# "banks" sizes the gates of register banks, kind "memories" the memory
# gates, once they hang on their branches: each drives one macro clock pin
# of 25 fF, on which an ICGx1 broke the slew limit.
proc size_gates_by_load {limit {kind banks}} {
    set gates {}
    set memory_gates [memory_clock_gates]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $memory_gates [$inst getName]] != ($kind eq "memories")} {
            continue
        }
        if {[regexp {^ICGx[0-9a-zA-Z]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
            dict set gates [$inst getName] [list $inst $flavour]
        }
    }
    set chosen {}
    foreach size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
        dict for {name entry} $gates {
            lassign $entry inst flavour
            if {![dict exists $chosen $name]} {
                $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
            }
        }
        tune_retime
        dict for {name entry} $gates {
            lassign $entry inst flavour
            if {![dict exists $chosen $name] && ([driver_slew $inst] <= $limit || $size eq "ICGx5")} {
                dict set chosen $name $size
            }
        }
    }
    set counts {}
    dict for {name size} $chosen {
        dict incr counts $size
    }
    flow_note "$kind: clock gates sized by load (output slew at most $limit ps at SS): [lsort -stride 2 $counts]"
}

# Hang late clock gates one tree stage higher
# A gate whose registers come more than margin after the flop mean is
# joined to the net above the tree buffer that drives it, if that buffer
# has a buffer above it. The move is kept only where it brings the gate's
# registers more than 5 ps nearer the mean and narrows the spread of all
# flop arrivals by more than 2 ps; else the gate goes back. On the routed
# layout of Run 09 the latest 430 registers all sat behind the result gate
# of u_match, 31 to 49 ps after the mean, one stage deeper than its
# neighbours.
proc lift_late_gates {margin} {
    set block [ord::get_db_block]
    set arrivals [tune_flop_arrivals]
    set flop_mean [tune_mean [dict values $arrivals]]
    set lifted 0
    foreach inst [$block getInsts] {
        if {![string match ICGx* [[$inst getMaster] getName]]} {
            continue
        }
        set registers [gate_registers $inst]
        set lateness [gate_lateness $registers $arrivals $flop_mean]
        if {$lateness eq "" || $lateness <= $margin} {
            continue
        }
        set clock_iterm [$inst findITerm CLK]
        set clock_net [$clock_iterm getNet]
        set driver ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set upper_net [[$driver findITerm A] getNet]
        if {$upper_net eq "NULL"} {
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $upper_net
        tune_retime
        set moved [tune_flop_arrivals]
        set moved_mean [tune_mean [dict values $moved]]
        set new_lateness [gate_lateness $registers $moved $moved_mean]
        lassign [arrival_figures [dict values $arrivals]] count least largest
        set spread [expr {$largest - $least}]
        lassign [arrival_figures [dict values $moved]] count least largest
        set new_spread [expr {$largest - $least}]
        if {abs($new_lateness) < abs($lateness) - 5.0 && $new_spread < $spread - 2.0} {
            incr lifted
            flow_note [format "  %s: hung on %s, registers %+.1f to %+.1f ps from the mean, flop spread %.1f to %.1f ps" \
                [string map {\\ {}} [$inst getName]] [$upper_net getName] $lateness $new_lateness $spread $new_spread]
            set arrivals $moved
            set flop_mean $moved_mean
        } else {
            $clock_iterm disconnect
            $clock_iterm connect $clock_net
            tune_retime
            flow_note [format "  %s: left on %s (one stage up: registers %+.1f ps from the mean, flop spread %.1f to %.1f ps)" \
                [string map {\\ {}} [$inst getName]] [$clock_net getName] $new_lateness $spread $new_spread]
        }
    }
    flow_note "hung $lifted late clock gates one stage higher"
}

# Name the flops that a tree buffer drives directly
proc leaf_registers {buffer} {
    set registers {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers [string map {\\ {}} [[$iterm getInst] getName]]
        }
    }
    return $registers
}

# Size the drivers of the tree whose registers come late or early
# kind "gate": each clock gate, with the registers behind it, if they come
# more than margin after the flop mean; kind "leaf": each buffer of the
# tree that drives registers itself, with those registers, if they come
# more than margin after or before it (registers at the ports nearest the
# clock pin came 33 ps early). Each such driver tries every size of its
# flavour and keeps the size that brings its registers nearest the mean,
# among the sizes whose output slew at SS is within slew_limit ps.
proc tune_late_drivers {kind margin slew_limit} {
    if {$kind eq "gate"} {
        set pattern {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_([A-Z]+)$}
        set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    } else {
        set pattern {^(BUFx[0-9a-zA-Z]+)_ASAP7_75t_([A-Z]+)$}
        set sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    }
    set block [ord::get_db_block]
    set arrivals [tune_flop_arrivals]
    set flop_mean [tune_mean [dict values $arrivals]]
    set late {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [[$inst getMaster] getName] -> size flavour]} {
            continue
        }
        if {$kind eq "gate"} {
            set registers [gate_registers $inst]
        } else {
            if {[[$inst findITerm Y] getNet] eq "NULL"} {
                continue
            }
            set registers [leaf_registers $inst]
        }
        set lateness [gate_lateness $registers $arrivals $flop_mean]
        if {$lateness eq ""} {
            continue
        }
        if {$lateness > $margin || ($kind eq "leaf" && $lateness < -$margin)} {
            dict set late [$inst getName] [list $inst $registers $flavour [[$inst getMaster] getName] $lateness]
        }
    }
    flow_note [format "%d clock %ss have registers over %.0f ps from the flop mean %.1f ps" [dict size $late] $kind $margin $flop_mean]
    if {![dict size $late]} {
        return
    }
    set best {}
    foreach size $sizes {
        dict for {name entry} $late {
            lassign $entry inst registers flavour
            $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
        }
        tune_retime
        set arrivals [tune_flop_arrivals]
        set flop_mean [tune_mean [dict values $arrivals]]
        dict for {name entry} $late {
            lassign $entry inst registers flavour
            set lateness [gate_lateness $registers $arrivals $flop_mean]
            if {[driver_slew $inst] > $slew_limit && $size ne [lindex $sizes end]} {
                continue
            }
            if {![dict exists $best $name] || abs($lateness) < abs([lindex [dict get $best $name] 1])} {
                dict set best $name [list ${size}_ASAP7_75t_$flavour $lateness]
            }
        }
    }
    set worst 0.0
    dict for {name entry} $late {
        lassign $entry inst registers flavour old_master before
        lassign [dict get $best $name] master lateness
        $inst swapMaster [[ord::get_db] findMaster $master]
        flow_note [format "  %s: %s to %s, registers %+.1f to %+.1f ps from the mean" \
            [string map {\\ {}} $name] $old_master $master $before $lateness]
        if {abs($lateness) > abs($worst)} {
            set worst $lateness
        }
    }
    tune_retime
    flow_note [format "%ss sized: the farthest now %+.1f ps from the mean" $kind $worst]
}

# Name the memory clock pins behind a branch buffer, through the gates
proc branch_memory_pins {buffer} {
    set pins {}
    set nets [list [[$buffer findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_memory $inst]} {
                lappend pins "[string map {[ \\[ ] \\] \\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $pins
}

# Size the memory branch cells
# Each memory's branch has a driver at its tree tap and a buffer at its
# gates, beside the clock pins. The buffer, then the driver, tries every size of its
# flavour; each keeps the size that brings its memory's pins nearest the
# aim, lead ps before the flop mean.
proc tune_memory_branches {lead} {
    set block [ord::get_db_block]
    set branches {}
    foreach inst [$block getInsts] {
        if {[regexp {^memory_clock_(buffer|driver)_([0-9]+)$} [$inst getName] -> role index]} {
            dict set branches $index $role $inst
        }
    }
    if {![dict size $branches]} {
        error "flow: no memory clock branch found"
    }
    foreach role {buffer driver} {
        set best {}
        foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
            dict for {index cells} $branches {
                set inst [dict get $cells $role]
                regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
                $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
            }
            tune_retime
            set aim [expr {[tune_mean [dict values [tune_flop_arrivals]]] - $lead}]
            dict for {index cells} $branches {
                set buffer [dict get $cells buffer]
                set times {}
                foreach pin [branch_memory_pins $buffer] {
                    lappend times [clock_arrival [get_pins $pin] ss]
                }
                set miss [expr {[tune_mean $times] - $aim}]
                if {![dict exists $best $index] || abs($miss) < abs([lindex [dict get $best $index] 1])} {
                    dict set best $index [list $size $miss]
                }
            }
        }
        set worst 0.0
        dict for {index cells} $branches {
            set inst [dict get $cells $role]
            regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
            lassign [dict get $best $index] size miss
            $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
            if {abs($miss) > abs($worst)} {
                set worst $miss
            }
        }
        tune_retime
        flow_note [format "memory branch %ss sized: farthest memory %+.1f ps from its aim" $role $worst]
    }
}
