# Two-corner timing and clock reports

# Read the timing libraries at SS and FF
# Each FF file is the SS file of the same family and date with FF in its
# name. The memories have only a typical view, which both corners read and
# the constraints derate by 10 percent.
proc read_corner_timing {} {
    global platform_dir memory_masters
    set nldm $platform_dir/lib/NLDM
    define_corners ss ff
    foreach vt {LVT RVT SLVT} {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            set files [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
            if {[llength $files] != 1} {
                error "flow: expected one $family $vt SS library, found: $files"
            }
            set slow [lindex $files 0]
            set fast [string map {_SS_nldm_ _FF_nldm_} $slow]
            if {![file isfile $fast]} {
                error "flow: no FF library $fast beside $slow"
            }
            read_liberty -corner ss $slow
            read_liberty -corner ff $fast
        }
    }
    foreach memory $memory_masters {
        read_liberty -corner ss $nldm/$memory.lib
        read_liberty -corner ff $nldm/$memory.lib
    }
}

# Open the database of an earlier stage with both corners
proc open_stage_corners {name} {
    global results_dir
    flow_note "reading $name at SS and FF"
    read_corner_timing
    read_db $results_dir/$name.odb
    read_constraints
    set_wire_values
    set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER]
    bar_repair_cells
}

# Report setup and hold at each corner, and return them as a dict
proc report_corner_slack {label} {
    set figures {}
    foreach corner {ss ff} {
        set setup [worst_slack -max -corner $corner]
        set setup_total [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set hold_total [total_negative_slack -min -corner $corner]
        dict set figures $corner [list $setup $setup_total $hold $hold_total]
        flow_note [format "%s at %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $label [string toupper $corner] $setup $setup_total $hold $hold_total]
    }
    return $figures
}

# Give the rising clock arrival at a pin, midway between early and late
# report_arrival prints "(clk ^) r EARLY:LATE f ..."; a pin without a
# rising clock arrival gives an empty string.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Sum a list of arrivals: count, least, largest, mean
proc arrival_figures {times} {
    set count [llength $times]
    if {$count == 0} {
        return {0 0 0 0}
    }
    set least [tcl::mathfunc::min {*}$times]
    set largest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
    return [list $count $least $largest $mean]
}

# Name the clock pins of the flops
# The memories' timing views mark no macro, so they are told by name.
proc flop_clock_pins {} {
    set pins {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni $::memory_masters} {
            lappend pins $pin
        }
    }
    return $pins
}

# Name the clock pins of the memories, by group and by macro type
proc memory_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_memory $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins [list $inst $iterm]
            }
        }
    }
    return $pins
}

# Name what clocks each memory clock pin: a memory gate or the clock net
# Each memory port has a clock gate of its own beside the macro, opened by
# the port's access enable. Each entry holds the macro, its clock pin and
# the sink on the tree: the gate's clock input, or the pin itself where no
# gate drives it.
proc memory_clock_sinks {} {
    set sinks {}
    foreach entry [memory_clock_pins] {
        lassign $entry inst iterm
        set sink $iterm
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    set sink [[$driver getInst] findITerm CLK]
                }
            }
        }
        lappend sinks [list $inst $iterm $sink]
    }
    return $sinks
}

# Name the memory clock gates, by instance name
proc memory_clock_gates {} {
    set gates {}
    foreach entry [memory_clock_sinks] {
        lassign $entry inst iterm sink
        if {$sink ne $iterm} {
            dict set gates [[$sink getInst] getName] [$sink getInst]
        }
    }
    return $gates
}

# Name the clock pins of the registers at ports
# A register is at a port if an input port's path ends at its data pins or
# its output starts a path to an output port. The clock and the ports held
# by case analysis start no path.
proc port_register_clock_pins {} {
    set held [get_ports {clk scan_en test_mode}]
    set inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $held $port] < 0} {
            lappend inputs $port
        }
    }
    set registers {}
    foreach inst [all_registers -cells -edge_triggered] {
        if {[get_property $inst ref_name] ni $::memory_masters} {
            dict set registers [get_full_name $inst] 0
        }
    }
    set found {}
    foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        set name [get_full_name $inst]
        if {[dict exists $registers $name]} {
            dict set found $name 1
        }
    }
    set pins {}
    foreach name [dict keys $found] {
        lappend pins [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
    }
    return $pins
}

# Write the clock report: flops, memories by group and type, port registers
# Insertion is the arrival at the clock pin from the clk port, midway
# between early and late; skew is the spread of those arrivals. Every flop
# but the spares must be clocked: spare flops carry the spare prefix and
# have their clock tied low.
proc write_clock_report {file label} {
    set flop_pins [flop_clock_pins]
    set register_count 0
    set spare_prefix [flow_setting SPARE_PREFIX]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst ref_name] ni $::memory_masters && ![string match $spare_prefix* [get_full_name $inst]]} {
            incr register_count
        }
    }
    if {$register_count != [llength $flop_pins]} {
        error "flow: [expr {$register_count - [llength $flop_pins]}] of $register_count flops are not clocked by the rising edge of clk"
    }
    set memory_pins [memory_clock_pins]
    set port_pins [port_register_clock_pins]
    set channel [open $file w]
    puts $channel "clock report of $label: arrivals in ps at the clock pins, midway between early and late"
    set summary {}
    foreach corner {ss ff} {
        set flop_times {}
        foreach pin $flop_pins {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                lappend flop_times $time
            }
        }
        if {[llength $flop_times] != [llength $flop_pins]} {
            error "flow: [expr {[llength $flop_pins] - [llength $flop_times]}] flop clock pins have no clock arrival at $corner"
        }
        lassign [arrival_figures $flop_times] count flop_least flop_largest mean
        puts $channel ""
        puts $channel [format "corner %s" [string toupper $corner]]
        puts $channel [format "  flops: %d pins, insertion %.1f to %.1f, mean %.1f, skew %.1f" \
            $count $flop_least $flop_largest $mean [expr {$flop_largest - $flop_least}]]
        dict set summary $corner flops [list $count $flop_least $flop_largest $mean]

        # Sort the memory arrivals by group and by type
        set by_group {}
        set by_type {}
        set memory_times {}
        foreach entry $memory_pins {
            lassign $entry inst iterm
            set name [$inst getName]
            set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [string map {\\ {}} $name]]/[[$iterm getMTerm] getName]"]
            set time [clock_arrival $pin $corner]
            if {$time eq ""} {
                error "flow: memory clock pin $name/[[$iterm getMTerm] getName] has no clock arrival at $corner"
            }
            dict lappend by_group [group_of $name] $time
            dict lappend by_type [[$inst getMaster] getName] $time
            lappend memory_times $time
        }
        foreach group [lsort -integer [dict keys $by_group]] {
            lassign [arrival_figures [dict get $by_group $group]] count least largest group_mean
            puts $channel [format "  memories g%d: %d pins, %.1f to %.1f, mean %.1f, %+.1f from the flop mean" \
                $group $count $least $largest $group_mean [expr {$group_mean - $mean}]]
        }
        foreach type [lsort [dict keys $by_type]] {
            lassign [arrival_figures [dict get $by_type $type]] count least largest type_mean
            puts $channel [format "  memories %s: %d pins, %.1f to %.1f, mean %.1f, %+.1f from the flop mean" \
                $type $count $least $largest $type_mean [expr {$type_mean - $mean}]]
        }
        lassign [arrival_figures $memory_times] count memory_least memory_largest memory_mean
        set all_least [expr {min($flop_least, $memory_least)}]
        set all_largest [expr {max($flop_largest, $memory_largest)}]
        puts $channel [format "  memories: %d pins, %.1f to %.1f from the flop mean; skew over flops and memories %.1f" \
            $count [expr {$memory_least - $mean}] [expr {$memory_largest - $mean}] [expr {$all_largest - $all_least}]]
        dict set summary $corner memories [list $count $memory_least $memory_largest $memory_mean]
        dict set summary $corner skew_all [expr {$all_largest - $all_least}]

        # Hold the port registers to the flop mean
        set worst 0.0
        set worst_pin ""
        set port_times {}
        foreach pin $port_pins {
            set time [clock_arrival $pin $corner]
            if {$time eq ""} {
                error "flow: port register clock pin [get_full_name $pin] has no clock arrival at $corner"
            }
            lappend port_times $time
            if {abs($time - $mean) > abs($worst)} {
                set worst [expr {$time - $mean}]
                set worst_pin [get_full_name $pin]
            }
        }
        lassign [arrival_figures $port_times] count least largest
        puts $channel [format "  port registers: %d pins, %+.1f to %+.1f from the flop mean; farthest %s at %+.1f" \
            $count [expr {$least - $mean}] [expr {$largest - $mean}] $worst_pin $worst]
        dict set summary $corner ports [list $count [expr {$least - $mean}] [expr {$largest - $mean}]]
    }
    close $channel
    flow_note "clock report in $file"
    return $summary
}

# Count the cells and area of the standard cells and of the SLVT ones
proc cell_mix {} {
    set cell_area 0.0
    set cell_count 0
    set slvt_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic $inst]} {
            continue
        }
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cell_count
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_count
        }
    }
    return [list $cell_count $cell_area $slvt_count]
}
