# Release 1.2: CTRL.LEAD_HOLD as a metal-only change of release 1.1's layout
#
# The change (eco/lead_hold.patch) adds one register, CTRL bit 2, to the
# bus unit. While it is 1 the matching core's lead pointers keep their
# values; it reads back at CTRL[2]. This stage builds that logic from the
# spare cells of release 1.1's final database alone: no cell is added,
# removed, moved or resized, and only the wiring changes. Every object is
# found by query in the database; each step checks the structure that it
# relies on and stops if that is not what it expects. Equivalence with the
# synthesized netlist of the patched sources then proves the function.
#
# With QN the inverted output of the new register (SDFHx1 has only QN):
#   next state   D = L & V2 | !(QN | L)   (AO21, NOR2, NOR2), where L is
#                the select of CTRL.ENABLE's next-state gate (a write of
#                CTRL or reset) and V2 = !(RST | WD2N) is bit 2 of the
#                written data with reset applied, as CTRL.ENABLE's gate has
#                it for bit 0;
#   lead hold    E'(p) = E(p) & QN (AND2), for the update enable E(p) of
#                each position's lead pointer;
#   read back    N2' = N2 & (CSELN | QN) (OA211), where ahb_hrdata[2]'s
#                next state is NOR(S, N2), and CSELN = NAND(control, word)
#                (NAND2) is the complement of the CTRL word's read select:
#                the control decode and the word select, both found as the
#                factors of CTRL.MODE's read term.
# The register is clocked from the nearest leaf of the ungated clock and
# joins the scan chain of its nearest chain flop on that leaf, ahead of it.

set flow_stage eco_lead_hold
source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
set base_db [flow_setting ECO_BASE_DB]
set base_chains [flow_setting ECO_BASE_CHAINS]
set register_name [flow_setting ECO_REGISTER {u_ahb.ctrl_lead_hold$_SDFFE_PP0P_}]
set prefix [flow_setting SPARE_PREFIX]
set stage_start [clock seconds]

flow_note "reading release 1.1's final database $base_db at SS and FF"
read_corner_timing
read_db $base_db
read_constraints
set_wire_values
set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER]
bar_repair_cells
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# ---------------------------------------------------------------- queries

# Centre of an instance in um
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find exactly one instance whose name matches a pattern
proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern, expected one"
    }
    return [lindex $found 0]
}

# Give the net on a pin of an instance, or stop
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Give the instance that drives a net, or stop
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: no cell drives [$net getName]"
}

proc inst_is_spare {inst} {
    return [string match $::prefix* [$inst getName]]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Give the signal input pins of an instance, pin name to net
proc input_nets {inst} {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $pins
}

# Collect the nets of a combinational fan-in cone up to a depth
# The walk stops at registers and ports.
proc fanin_cone {net depth} {
    set cone [dict create]
    set frontier [list $net]
    for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach item $frontier {
            if {[dict exists $cone [$item getName]]} {
                continue
            }
            dict set cone [$item getName] $item
            set inst ""
            foreach iterm [$item getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
            if {$inst eq "" || [string match *DFF* [master_of $inst]] || [string match SDF* [master_of $inst]]} {
                continue
            }
            dict for {pin input} [input_nets $inst] {
                lappend next $input
            }
        }
        set frontier $next
    }
    return $cone
}

# Tell whether a register's output net lies in a cone (QN of an SDFH)
proc register_in_cone {cone register} {
    return [dict exists $cone [[pin_net $register QN] getName]]
}

# ---------------------------------------------------------------- attachment points

# CTRL.ENABLE's next-state gate: AO32 with A1 = L, A2 = A3 = V0, B1 = Q,
# B2 = !L; V0 = INV(OR2(RST, WD0N)), WD0N the QN of bus_write_data[0]
set enable_reg [find_one {u_ahb.ctrl_enable$*}]
set enable_gate [driver_of [pin_net $enable_reg D]]
if {[master_of $enable_gate] ne "AO32x1_ASAP7_75t_R" && ![string match AO32x* [master_of $enable_gate]]} {
    error "eco: CTRL.ENABLE's next state comes from [master_of $enable_gate], not an AO32"
}
set select_net [pin_net $enable_gate A1]
set value0_net [pin_net $enable_gate A2]
if {[pin_net $enable_gate A3] ne $value0_net} {
    error "eco: CTRL.ENABLE's gate does not take its value on both A2 and A3"
}
set value0_inverter [driver_of $value0_net]
if {![string match INV* [master_of $value0_inverter]]} {
    error "eco: CTRL.ENABLE's value comes from [master_of $value0_inverter], not an inverter"
}
set value0_or [driver_of [pin_net $value0_inverter A]]
if {![string match OR2* [master_of $value0_or]]} {
    error "eco: CTRL.ENABLE's value is not an inverted OR2 ([master_of $value0_or])"
}
set data0_reg [find_one {u_ahb.bus_write_data\\\[0\\\]$*}]
set data0_net [pin_net $data0_reg QN]
set reset_net ""
dict for {pin net} [input_nets $value0_or] {
    if {$net ne $data0_net} {
        set reset_net $net
    }
}
if {$reset_net eq "" || ![dict exists [input_nets $value0_or] A] || [lsearch [dict values [input_nets $value0_or]] $data0_net] < 0} {
    error "eco: CTRL.ENABLE's value gate does not read bus_write_data\[0\]'s QN beside one other net"
}
set data2_reg [find_one {u_ahb.bus_write_data\\\[2\\\]$*}]
set data2_net [pin_net $data2_reg QN]
flow_note "CTRL write: select [$select_net getName], reset [$reset_net getName], data bit 2 [$data2_net getName]"

# Each position's lead pointer update enable
# The enable of position p is the one net of the common fan-in of its five
# pointer bits that reads both lead_valid and clear_cycle, and whose
# driver reads no other such net.
set lead_valid_reg [find_one {u_match.lead_valid$*}]
set reset_reg [find_one {u_reset.reset_n$*}]
set clear_reg [find_one {u_match.clear_cycle$*}]
set pointer_bits {}
foreach inst [$block getInsts] {
    if {[regexp {^u_match\.lead_pointer\\\[([0-9]+)\\\]\$} [$inst getName] -> bit]} {
        lappend pointer_bits [list $bit $inst]
    }
}
set pointer_bits [lsort -integer -index 0 $pointer_bits]
if {[llength $pointer_bits] == 0 || [llength $pointer_bits] % 5} {
    error "eco: [llength $pointer_bits] lead pointer registers, not a multiple of 5"
}
set positions [expr {[llength $pointer_bits] / 5}]
set enable_nets {}
for {set p 0} {$p < $positions} {incr p} {
    set common ""
    foreach entry [lrange $pointer_bits [expr {5 * $p}] [expr {5 * $p + 4}]] {
        set cone [fanin_cone [pin_net [lindex $entry 1] D] 4]
        if {$common eq ""} {
            set common $cone
        } else {
            set kept [dict create]
            dict for {name net} $common {
                if {[dict exists $cone $name]} {
                    dict set kept $name $net
                }
            }
            set common $kept
        }
    }
    set candidates [dict create]
    dict for {name net} $common {
        set cone [fanin_cone $net 6]
        if {[register_in_cone $cone $lead_valid_reg] && [register_in_cone $cone $clear_reg]} {
            dict set candidates $name $net
        }
    }
    set roots {}
    dict for {name net} $candidates {
        set reads_candidate 0
        dict for {pin input} [input_nets [driver_of $net]] {
            if {[dict exists $candidates [$input getName]]} {
                set reads_candidate 1
            }
        }
        if {!$reads_candidate} {
            lappend roots $net
        }
    }
    if {[llength $roots] != 1} {
        error "eco: position $p has [llength $roots] update enables ([lmap net $roots {$net getName}]), expected one"
    }
    set enable [lindex $roots 0]
    # The enable must not hold the reset: reset acts after it, on its own,
    # so that gating the enable leaves reset in force
    if {[register_in_cone [fanin_cone $enable 24] $reset_reg]} {
        error "eco: the update enable [$enable getName] of position $p reads the reset register"
    }
    # Every load of the enable must lie in the position's pointer cones, so
    # that gating it holds nothing else
    set position_cones [dict create]
    foreach entry [lrange $pointer_bits [expr {5 * $p}] [expr {5 * $p + 4}]] {
        set position_cones [dict merge $position_cones [fanin_cone [pin_net [lindex $entry 1] D] 4]]
    }
    foreach iterm [$enable getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set output [$load getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![dict exists $position_cones [[$output getNet] getName]]} {
            error "eco: the update enable [$enable getName] of position $p also drives [$load getName], outside the position's lead pointer"
        }
    }
    lappend enable_nets $enable
    flow_note "lead pointer position $p: update enable [[lindex $roots 0] getName] from [master_of [driver_of [lindex $roots 0]]] at [centre [driver_of [lindex $roots 0]]]"
}

# ahb_hrdata[2]'s next state: NOR2 of the read strobe complement S, which
# every data bit reads, and the read value complement N2
set read2_reg [find_one {u_ahb.ahb_hrdata\\\[2\\\]$*}]
set read2_gate [driver_of [pin_net $read2_reg D]]
if {![string match NOR2* [master_of $read2_gate]]} {
    error "eco: ahb_hrdata\[2\]'s next state comes from [master_of $read2_gate], not a NOR2"
}
set strobe_net ""
set value2_net ""
set value2_pin ""
dict for {pin net} [input_nets $read2_gate] {
    if {[llength [$net getITerms]] == 2} {
        set value2_net $net
        set value2_pin $pin
    } else {
        set strobe_net $net
    }
}
if {$strobe_net eq "" || $value2_net eq ""} {
    error "eco: ahb_hrdata\[2\]'s NOR2 does not read one shared strobe and one value net of its own"
}
# The strobe must reach the next-state gates of the other data bits
set strobe_cone_bits 0
foreach bit {0 1 3 4 5 6 7} {
    set other [find_one "u_ahb.ahb_hrdata\\\\\\\[$bit\\\\\\\]\$*"]
    if {[dict exists [fanin_cone [pin_net $other D] 4] [$strobe_net getName]]} {
        incr strobe_cone_bits
    }
}
if {$strobe_cone_bits < 4} {
    error "eco: [$strobe_net getName] reaches only $strobe_cone_bits of ahb_hrdata bits 0, 1 and 3 to 7: not the read strobe"
}
flow_note "CTRL read: the strobe [$strobe_net getName] reaches $strobe_cone_bits of ahb_hrdata bits 0, 1 and 3 to 7"

# The CTRL word's read select, from the two factors of CTRL.MODE's read
# term in ahb_hrdata[1]'s cone: the complement of the word select
# (word[1:0] = 0), beside CTRL.MODE's QN in an OR term of its read gate,
# and the complement of the control decode (address bits 11 to 4 zero),
# beside that gate's output in an OR term of the gate that reads it. Each
# complement must come from an inverter, whose input is the select itself.
proc or_partner {gate net cone} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match OA* [master_of $inst]] || ($gate ne "" && $inst ne $gate)} {
            continue
        }
        if {![dict exists $cone [[pin_net $inst Y] getName]]} {
            continue
        }
        set group [string index [[$iterm getMTerm] getName] 0]
        set partners {}
        dict for {pin input} [input_nets $inst] {
            if {[string index $pin 0] eq $group && $input ne $net} {
                lappend partners $input
            }
        }
        if {[llength [lsort -unique $partners]] == 1} {
            return [list $inst [lindex $partners 0]]
        }
    }
    return {}
}
proc inverter_input {net what} {
    set driver [driver_of $net]
    if {![string match INV* [master_of $driver]]} {
        error "eco: the complement of $what, [$net getName], comes from [master_of $driver], not an inverter"
    }
    return [pin_net $driver A]
}
set mode_reg [find_one {u_ahb.ctrl_mode$*}]
set read1_reg [find_one {u_ahb.ahb_hrdata\\\[1\\\]$*}]
set read1_cone [fanin_cone [pin_net $read1_reg D] 10]
set mode_net [pin_net $mode_reg QN]
set found [or_partner "" $mode_net $read1_cone]
if {![llength $found]} {
    error "eco: no OR term of CTRL.MODE's QN with one partner net in ahb_hrdata\[1\]'s cone"
}
lassign $found mode_gate word_n_net
set mode_term [pin_net $mode_gate Y]
set found {}
foreach iterm [$mode_term getITerms] {
    if {[$iterm isInputSignal]} {
        set found [or_partner [$iterm getInst] $mode_term $read1_cone]
        if {[llength $found]} {
            break
        }
    }
}
if {![llength $found]} {
    error "eco: no OR term of CTRL.MODE's read term [$mode_term getName] with one partner net in ahb_hrdata\[1\]'s cone"
}
set control_n_net [lindex $found 1]
set word_net [inverter_input $word_n_net "the word select"]
set control_net [inverter_input $control_n_net "the control decode"]
flow_note "CTRL read: strobe [$strobe_net getName], value bit 2 [$value2_net getName], word select [$word_net getName], control decode [$control_net getName]"

# ---------------------------------------------------------------- spare cells

# List the free spares of a kind: spare_gNNN_<kind>_<n>
set used [dict create]
proc take_spare {kind master point role} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^$::prefix\(g\[0-9\]+\)_${kind}_\[0-9\]+\$" $name -> group]} {
            continue
        }
        if {[master_of $inst] ne $master || [dict exists $::used $name]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set d [distance [centre $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master for $role"
    }
    dict set ::used [$best getName] [list $role $master [centre $best] $best_distance]
    flow_note [format "%s: %s (%s) at %s, %.2f um from its target" $role [$best getName] $master [centre $best] $best_distance]
    return $best
}

# Free a spare's inputs from its group's tie nets
set changed_nets [dict create]
proc note_net {net} {
    dict set ::changed_nets [$net getName] $net
}
proc free_inputs {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set touch [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $touch
            note_net $net
        }
    }
}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [master_of $inst] has no pin $pin"
    }
    $iterm connect $net
    note_net $net
}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco: the name $name is taken"
    }
    set net [odb::dbNet_create $::block $name]
    note_net $net
    return $net
}
# Move every load of a net, except the pins listed, to another net
proc move_loads {from to keep} {
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $keep} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$inst findITerm $pin] connect $to
    }
    note_net $from
    note_net $to
}

# Time release 1.1's layout at the endpoints that the change reaches
# The lead pointers, CTRL's bits and ahb_hrdata[2], at SS, on extracted
# wires; the record gives their slack before and after the change.
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
set watched [list [pin_net $read2_reg D] [pin_net $enable_reg D] [pin_net $mode_reg D]]
foreach entry $pointer_bits {
    lappend watched [pin_net [lindex $entry 1] D]
}
set watched_nets [lmap net $watched {$net getName}]
proc endpoint_slack {nets} {
    set slacks [dict create]
    foreach name $nets {
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    return $slacks
}
set slack_before [endpoint_slack $watched_nets]

# Start the router's incremental mode before the first change, so that it
# follows every connection made below
global_route -start_incremental

# The register: the free spare flop nearest CTRL.ENABLE
set register [take_spare flop SDFHx1_ASAP7_75t_R [centre $enable_reg] "register CTRL.LEAD_HOLD"]
set register_point [centre $register]
set spare_name [$register getName]
free_inputs $register

# Its clock: the nearest leaf of the ungated clock
# The tree is walked from the port clk through buffers and inverters; a
# clock gate ends the ungated part, so no gated leaf is taken (finding
# E5). A leaf drives scan flop clock pins and no memory.
set leaves {}
set visited [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]} {
            continue
        }
        set output [pin_net $inst Y]
        lappend queue $output
        set flops 0
        set memories 0
        foreach sink [$output getITerms] {
            if {[string match SDFH* [master_of [$sink getInst]]] && [[$sink getMTerm] getName] eq "CLK"} {
                incr flops
            }
            if {[[[$sink getInst] getMaster] isBlock]} {
                incr memories
            }
        }
        # A memory branch is no leaf for a flop: its buffer is sized for
        # the memory pins' lead
        if {$flops && !$memories} {
            lappend leaves [list $inst $output]
        }
    }
}
set leaf ""
foreach entry $leaves {
    set d [distance [centre [lindex $entry 0]] $register_point]
    if {$leaf eq "" || $d < $leaf_distance} {
        set leaf $entry
        set leaf_distance $d
    }
}
if {$leaf eq ""} {
    error "eco: no leaf of the ungated clock"
}
set leaf_net [lindex $leaf 1]
flow_note [format "clock: leaf %s of the ungated clock, its buffer %.2f um away, %d leaves in all" \
    [$leaf_net getName] $leaf_distance [llength $leaves]]

# Record the clock arrivals on the leaf before the register joins it
proc leaf_arrivals {net_name} {
    set arrivals [dict create]
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        foreach corner {ss ff} {
            dict set arrivals [get_full_name $pin] $corner [clock_arrival $pin $corner]
        }
    }
    return $arrivals
}
set leaf_before [leaf_arrivals [$leaf_net getName]]

# Its chain place: ahead of the nearest chain flop on the same leaf
# A chain flop's SI is driven by a flop's QN, by a hold buffer, or by a
# scan_in port; the spare flops are on none.
set neighbour ""
foreach sink [$leaf_net getITerms] {
    set inst [$sink getInst]
    if {[inst_is_spare $inst] || ![string match SDFH* [master_of $inst]] || [[$sink getMTerm] getName] ne "CLK"} {
        continue
    }
    set d [distance [centre $inst] $register_point]
    if {$neighbour eq "" || $d < $neighbour_distance} {
        set neighbour $inst
        set neighbour_distance $d
    }
}
if {$neighbour eq ""} {
    error "eco: no chain flop on [$leaf_net getName]"
}
set chain_in [pin_net $neighbour SI]
set enable_in [pin_net $neighbour SE]
flow_note [format "scan: ahead of %s on the same leaf, %.2f um away, its SI on %s" [$neighbour getName] $neighbour_distance [$chain_in getName]]

# Rename the register to its synthesized name, so that the equivalence
# pairs it with the patched netlist's register
if {[$block findInst $register_name] ne "NULL"} {
    error "eco: an instance $register_name already exists"
}
$register rename $register_name
set register_qn [new_net eco_lead_hold_qn]
set register_d [new_net eco_lead_hold_d]
join_pin $register CLK $leaf_net
join_pin $register SE $enable_in
join_pin $register SI $chain_in
join_pin $register D $register_d
join_pin $register QN $register_qn
[$neighbour findITerm SI] disconnect
join_pin $neighbour SI $register_qn
note_net $chain_in

# Next state: D = L & V2 | !(QN | L)
set value2_gate [take_spare nor2 NOR2x1_ASAP7_75t_R $register_point "write value V2 = NOR(RST, WD2N)"]
free_inputs $value2_gate
set value2 [new_net eco_lead_hold_value]
join_pin $value2_gate A $reset_net
join_pin $value2_gate B $data2_net
join_pin $value2_gate Y $value2
set keep_gate [take_spare nor2 NOR2x1_ASAP7_75t_R $register_point "keep term K = NOR(QN, L)"]
free_inputs $keep_gate
set keep [new_net eco_lead_hold_keep]
join_pin $keep_gate A $register_qn
join_pin $keep_gate B $select_net
join_pin $keep_gate Y $keep
set next_gate [take_spare ao21 AO21x1_ASAP7_75t_R $register_point "next state D = L & V2 | K"]
free_inputs $next_gate
join_pin $next_gate A1 $select_net
join_pin $next_gate A2 $value2
join_pin $next_gate B $keep
join_pin $next_gate Y $register_d

# Lead pointer enables: E'(p) = E(p) & QN
for {set p 0} {$p < $positions} {incr p} {
    set enable [lindex $enable_nets $p]
    set gate [take_spare and2 AND2x2_ASAP7_75t_R [centre [driver_of $enable]] "lead pointer enable of position $p = E & QN"]
    free_inputs $gate
    set held [new_net eco_lead_enable_$p]
    move_loads $enable $held {}
    join_pin $gate A $enable
    join_pin $gate B $register_qn
    join_pin $gate Y $held
}

# Read back: N2' = N2 & (CSELN | QN), CSELN = NAND2(control, word)
set select_gate [take_spare nand2 NAND2x1_ASAP7_75t_R [centre $read2_gate] "CTRL word read select complement CSELN = NAND(control, word)"]
free_inputs $select_gate
set select_n_net [new_net eco_lead_hold_select_n]
join_pin $select_gate A $control_net
join_pin $select_gate B $word_net
join_pin $select_gate Y $select_n_net
set read_gate [take_spare oa211 OA211x2_ASAP7_75t_R [centre $read2_gate] "read value N2' = N2 & (CSELN | QN)"]
free_inputs $read_gate
set read_value [new_net eco_lead_hold_read]
[$read2_gate findITerm $value2_pin] disconnect
join_pin $read2_gate $value2_pin $read_value
join_pin $read_gate A1 $select_n_net
join_pin $read_gate A2 $register_qn
join_pin $read_gate B $value2_net
join_pin $read_gate C $value2_net
join_pin $read_gate Y $read_value

# Drive the register's far loads through a spare buffer
# SDFHx1 has the drive of the smallest cells: alone on the wire to the
# matching core, about 90 um away, its output slew was 357 ps at SS,
# against the limit of 320. Loads farther than ECO_DRIVE_REACH from the
# register move to a net of their own, which the free spare BUFx4 nearest
# the register drives.
set reach [flow_setting ECO_DRIVE_REACH 40]
set far {}
foreach iterm [$register_qn getITerms] {
    if {[$iterm isInputSignal] && [distance [centre [$iterm getInst]] $register_point] > $reach} {
        lappend far [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
}
if {[llength $far]} {
    set buffer [take_spare buf BUFx4_ASAP7_75t_R $register_point "buffer of the register's [llength $far] loads beyond $reach um"]
    free_inputs $buffer
    set far_net [new_net eco_lead_hold_qn_far]
    foreach load $far {
        lassign $load inst pin
        [$inst findITerm $pin] disconnect
        join_pin $inst $pin $far_net
    }
    join_pin $buffer A $register_qn
    join_pin $buffer Y $far_net
}

# The used gates keep dont_touch; the register stays free of it, as a
# spare flop was
dict for {name entry} $used {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match SDFH* [master_of $inst]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------- scan chain record

# Walk back from the register's SI to its chain's scan_in port
# Hold buffers and repair inverters stand between flops on some links;
# every other driver is a chain flop, whose own SI leads further back.
set links 0
set net $chain_in
set previous_point ""
set chain_port ""
while {$chain_port eq ""} {
    if {[incr links] > 100000} {
        error "eco: no scan_in port behind [$neighbour getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            set chain_port [$bterm getName]
        }
        if {$chain_port eq ""} {
            error "eco: the chain behind [$neighbour getName] ends on [$net getName], which nothing drives"
        }
        break
    }
    if {$previous_point eq ""} {
        set previous_point [centre $driver]
    }
    if {[string match SDFH* [master_of $driver]]} {
        set net [pin_net $driver SI]
    } elseif {[regexp {^(BUF|HB|INV)} [master_of $driver]]} {
        set net [pin_net $driver A]
    } else {
        error "eco: the chain behind [$neighbour getName] meets [master_of $driver] [$driver getName]"
    }
}
if {![regexp {^scan_in\[([0-9]+)\]$} $chain_port -> chain_index]} {
    error "eco: the chain behind [$neighbour getName] starts at $chain_port, not a scan_in port"
}
if {$previous_point eq ""} {
    set previous_point [centre $neighbour]
}
set added_length [expr {[distance $previous_point $register_point] + [distance $register_point [centre $neighbour]] \
    - [distance $previous_point [centre $neighbour]]}]
flow_note [format "scan: the register joins chain %d ahead of %s, %.1f um longer" $chain_index [$neighbour getName] $added_length]

# Write the chain report of the changed layout from release 1.1's
# One more flop on the chain; its first flop changes if the register
# stands ahead of it.
set channel [open $base_chains r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set out [open $reports_dir/scan_chains.rpt w]
set found 0
foreach line $lines {
    if {[regexp {^\s*([0-9]+)\s+([0-9]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \.\. (\S+)$} $line -> index flops west east length first last]} {
        if {$index == $chain_index} {
            set found 1
            incr flops
            set length [format %.1f [expr {$length + $added_length}]]
            if {$first eq [$neighbour getName]} {
                set first [$register getName]
            }
            set line [format "%5d %6d %9s %9s %9s %s .. %s" $index $flops $west $east $length $first $last]
        }
    }
    puts $out $line
}
close $out
if {!$found} {
    error "eco: chain $chain_index is not in $base_chains"
}

# ---------------------------------------------------------------- routing

# Route the changed nets again
# Each net whose pins changed loses its wires; the router's incremental
# mode routes them in the free tracks, and the detailed router then mends
# them. Other nets keep their wires unless the router must move them.
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
flow_note "[dict size $changed_nets] nets changed: [lsort [dict keys $changed_nets]]"
global_route -end_incremental -congestion_report_file $reports_dir/eco_lead_hold_congestion.rpt
detailed_route -output_drc $reports_dir/eco_lead_hold_route_drc.rpt \
    -bottom_routing_layer [flow_setting MIN_ROUTING_LAYER] \
    -top_routing_layer [flow_setting MAX_ROUTING_LAYER] \
    -verbose 1
detailed_route -check_only -output_drc $reports_dir/eco_lead_hold_drc.rpt

# ---------------------------------------------------------------- timing

# Time the changed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
set changed [report_corner_slack "changed, extracted"]
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -through [get_nets -quiet {eco_lead_hold_qn}] -format full_clock_expanded \
        > $reports_dir/eco_lead_hold_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -through [get_nets -quiet {eco_lead_hold_qn}] -format full_clock_expanded \
        > $reports_dir/eco_lead_hold_hold_$corner.rpt
}
set slack_after [endpoint_slack [concat $watched_nets [list eco_lead_hold_d]]]
set leaf_after [leaf_arrivals [$leaf_net getName]]
foreach net {eco_lead_enable_0 eco_lead_enable_1 eco_lead_hold_read} {
    report_checks -path_delay max -corner ss -through [get_nets -quiet $net] >> $reports_dir/eco_lead_hold_setup_ss.rpt
}
if {[limits_broken]} {
    error "eco: slew or load limits are broken after the change"
}

# ---------------------------------------------------------------- record

# List the spares used, with their roles and places
set channel [open $reports_dir/eco_lead_hold.rpt w]
puts $channel "change CTRL.LEAD_HOLD on $base_db"
puts $channel "spare cells used: [dict size $used]"
dict for {name entry} $used {
    lassign $entry role master point d
    set now $name
    if {$name eq $spare_name} {
        set now [$register getName]
    }
    puts $channel [format "  %-24s %-22s at %7.2f %7.2f, %6.2f um from its target; now %s; %s" $name $master {*}$point $d $now $role]
}
puts $channel [format "clock leaf %s, scan chain %d ahead of %s" [$leaf_net getName] $chain_index [$neighbour getName]]
puts $channel "nets changed: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
    puts $channel "  $name"
}
dict for {corner figures} $changed {
    puts $channel [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" [string toupper $corner] {*}$figures]
}
puts $channel "slack (ps) at the endpoints that the change reaches, worst of SS and FF, setup and hold, before and after"
dict for {name figures} $slack_after {
    lassign $figures setup hold
    if {[dict exists $slack_before $name]} {
        lassign [dict get $slack_before $name] setup_before hold_before
        puts $channel [format "  %-44s setup %7.1f -> %7.1f, hold %6.1f -> %6.1f" $name $setup_before $setup $hold_before $hold]
    } else {
        puts $channel [format "  %-44s setup %7.1f,            hold %6.1f (new)" $name $setup $hold]
    }
}
puts $channel "clock arrival (ps) at the pins of [$leaf_net getName], SS and FF, before and after"
dict for {pin figures} $leaf_after {
    set line [format "  %-44s" $pin]
    foreach corner {ss ff} {
        set after [dict get $figures $corner]
        if {[dict exists $leaf_before $pin $corner] && [dict get $leaf_before $pin $corner] ne "" && $after ne ""} {
            append line [format "  %s %6.1f -> %6.1f" [string toupper $corner] [dict get $leaf_before $pin $corner] $after]
        } elseif {$after ne ""} {
            append line [format "  %s %6.1f (new)" [string toupper $corner] $after]
        } else {
            append line "  [string toupper $corner] no arrival"
        }
    }
    puts $channel $line
}
close $channel

# The list of used spares for the spare check: former name and name now
set channel [open $results_dir/spares_used.txt w]
dict for {name entry} $used {
    set now $name
    if {$name eq $spare_name} {
        set now [$register getName]
    }
    puts $channel "$name $now"
}
close $channel
flow_note [format "eco_lead_hold took %d s" [expr {[clock seconds] - $stage_start}]]

save_stage 15_lead_hold
