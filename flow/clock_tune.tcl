# Clock tree tuning on global routes

# The tree builder balances its branches on estimated wires. On extracted
# wires of the first routed layout the flops at SS spread over 96 ps: 117
# registers, all behind 5-bit clock gates and commit gates of u_match,
# came 35 to 70 ps after the flop mean, and the memory pins lay 29 to 58
# ps before it, against an aim of 40. These procedures size the late gates
# and the memory branch cells by the arrivals on global routes.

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
proc tune_retime {} {
    estimate_parasitics -global_routing
}

# Size the late clock gates
# Each gate whose registers' mean arrival lies more than margin after the
# flop mean tries every size of its flavour; each keeps the size that
# brings its registers nearest the mean.
proc tune_late_gates {margin} {
    set block [ord::get_db_block]
    set arrivals [tune_flop_arrivals]
    set flop_mean [tune_mean [dict values $arrivals]]
    set late {}
    foreach inst [$block getInsts] {
        if {![regexp {^ICGx[0-9a-zA-Z]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
            continue
        }
        set registers [gate_registers $inst]
        set lateness [gate_lateness $registers $arrivals $flop_mean]
        if {$lateness ne "" && $lateness > $margin} {
            dict set late [$inst getName] [list $inst $registers $flavour [[$inst getMaster] getName] $lateness]
        }
    }
    flow_note [format "%d clock gates have registers over %.0f ps after the flop mean %.1f ps" [dict size $late] $margin $flop_mean]
    if {![dict size $late]} {
        return
    }
    set best {}
    foreach size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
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
        set worst [expr {max($worst, $lateness)}]
    }
    tune_retime
    flow_note [format "late gates sized: the latest now %+.1f ps from the mean" $worst]
}

# Size the memory branch cells
# Each memory's branch has a driver at its tree tap and a buffer at its
# clock pins. The buffer, then the driver, tries every size of its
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
                foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend times [clock_arrival [get_pins "[string map {[ \\[ ] \\] \\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] ss]
                    }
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
