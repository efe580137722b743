# Procedures of the hand-off views and of their checks

# Read the timing libraries of one corner
# Each standard cell file is the SS file of the same family and date with
# the corner in its name, as the layout stages read them; the memories'
# typical view comes last, which the constraints derate by 10 percent.
# corner: SS, TT or FF; the timer's corner takes its lower-case name.
proc read_corner_libraries {corner} {
    global platform_dir memory_masters
    set lower [string tolower $corner]
    set nldm $platform_dir/lib/NLDM
    define_corners $lower
    foreach vt {LVT RVT SLVT} {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            set files [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
            if {[llength $files] != 1} {
                error "flow: expected one $family $vt SS library, found: $files"
            }
            set file [string map [list _SS_nldm_ _${corner}_nldm_] [lindex $files 0]]
            if {![file isfile $file]} {
                error "flow: no $corner library $file"
            }
            read_liberty -corner $lower $file
        }
    }
    foreach memory $memory_masters {
        read_liberty -corner $lower $nldm/$memory.lib
    }
}

# Read the port declarations of the hand-off netlist
# They end at the first line that is not a declaration after the module
# line; a bus is declared as 'input [HIGH:LOW] NAME;'. Returns a list of
# {DIRECTION RANGE NAME}.
proc read_port_declarations {netlist top} {
    set channel [open $netlist r]
    set declarations {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp "^module $top\\y" $line]
            continue
        }
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $channel
    if {![llength $declarations]} {
        error "flow: no port declaration of $top in $netlist"
    }
    return $declarations
}

# Write a top whose only cell is the block, joined port to port
# The top takes the block's name with _top, and its instance is u_block.
proc write_block_top {netlist top file} {
    set declarations [read_port_declarations $netlist $top]
    set names [lmap entry $declarations { lindex $entry 2 }]
    set lines [list "module ${top}_top ([join $names {, }]);"]
    foreach entry $declarations {
        lassign $entry direction range name
        lappend lines "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
    }
    lappend lines "  $top u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);" "endmodule"
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    return ${top}_top
}

# List the port margins of the design as timed
# For each input but clk: 'input PORT SETUP_RISE SETUP_FALL HOLD_RISE
# HOLD_FALL', the worst slack of the paths from the port less the input's
# own arrival (setup: slack plus the late arrival; hold: slack less the
# early arrival), so that the input delay cancels. For each output:
# 'output PORT EARLY_RISE LATE_RISE EARLY_FALL LATE_FALL', its arrivals from
# the rising edge of clk at the clk port. 'none' where no such path is
# timed; ports without an arrival (held by case analysis) are left out.
proc port_margins {} {
    set lines {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name eq "clk"} {
            continue
        }
        with_output_to_variable text {report_arrival -digits 4 $port}
        if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        set figures {}
        foreach {property arrival sign} [list slack_max_rise $rise_late 1 slack_max_fall $fall_late 1 slack_min_rise $rise_early -1 slack_min_fall $fall_early -1] {
            set slack [get_property $port $property]
            if {![string is double -strict $slack] || abs($slack) > 1e20 || ![string is double -strict $arrival]} {
                lappend figures none
            } else {
                lappend figures [format %.4f [expr {$slack + $sign * $arrival}]]
            }
        }
        lappend lines "input $name [join $figures { }]"
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        with_output_to_variable text {report_arrival -digits 4 $port}
        if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        set figures [lmap value [list $rise_early $rise_late $fall_early $fall_late] { expr {[string is double -strict $value] ? $value : "none"} }]
        lappend lines "output $name [join $figures { }]"
    }
    return $lines
}
