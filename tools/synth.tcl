# Synthesis of bellis_xsch

# Read the arguments: design list, output folder, threads
if {[llength $argv] != 3} {
    error "usage: gatesyn tools/synth.tcl DESIGN_LIST.tcl OUT_DIR THREADS"
}
lassign $argv design_list out_dir threads
source $design_list
file mkdir $out_dir
set_thread_count $threads
puts "synth: $design_top from [llength $design_files] files into $out_dir on $threads threads"

# Locate the kit
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set lef_dir $platform/lef

# Read the standard cells at SS, LVT first
# The first library sets the units (ps, fF). SLVT is read only to be
# barred: threshold swaps to SLVT are left to timing repair in layout.
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        set files [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
        if {[llength $files] != 1} {
            error "synth: expected one $family $vt SS library, found: $files"
        }
        read_liberty $files
    }
}

# Read the memories last
set memories {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}
foreach memory $memories {
    read_liberty $nldm/$memory.lib
}

# Read the layout views for wire estimates
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $lef_dir/$memory.lef
}

# Bar cells that layout or scan cannot take
# SLVT: only timing repair may use it.
# DFFHQx4: its Q output has no scan twin; DFFHQN flops become SDFH later.
# SDF*, latches, falling-edge and asynchronous flops: none is inferred.
# ICG*: only the clock gate named below is inferred; the clock gates that
# the RTL instantiates stay.
# *xp* and *x1p*: the weakest sizes crowd pin access on asap7.
set_dont_use {
    *_ASAP7_75t_SL
    DFFHQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DFFL*_ASAP7_75t_*
    DFFASR*_ASAP7_75t_*
    DHL*_ASAP7_75t_*
    DLL*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
}

# Tie constants to tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Gate the clocks of register banks with an enable
# A gate replaces the hold multiplexer of each bit behind it. Its own
# clock pin loads the tree in every cycle: 2.21 fF on ICGx1 against
# 0.48 fF on a flop's clock pin at SS, so a gate saves clock load only
# for a bank of more than 2.21 / (0.48 (1 - a)) bits, where a is the
# share of cycles that the bank's enable is on: 4.6 bits for an enable
# that is never on, 7.7 for one on in 40% of cycles. Banks of fewer than
# 8 bits keep their multiplexers: each gate also adds a branch to the
# tree, and the 5-bit gates of the commit rows came 35 to 65 ps after the
# flop mean. A gate takes at most 64 bits. The enable of a bank that the
# reset clears holds the reset term, so its gate opens during reset, as
# the RTL's own do.
# SYNTH_GATE_EXCEPT names registers (module/register patterns) that get
# no gate: a change built on an earlier layout keeps that layout's clock
# gates, and its synthesis must not gate banks that the earlier one left
# with their multiplexers.
set clock_gate_cell ICGx1_ASAP7_75t_R
unset_dont_use $clock_gate_cell
set gate_except {}
if {[info exists ::env(SYNTH_GATE_EXCEPT)] && [string trim $::env(SYNTH_GATE_EXCEPT)] ne ""} {
    set gate_except [list -except $::env(SYNTH_GATE_EXCEPT)]
    puts "synth: no clock gate for the registers $::env(SYNTH_GATE_EXCEPT)"
}
set_clock_gating -cells $clock_gate_cell -min_bits 8 -max_bits 64 {*}$gate_except

# Keep every register of the RTL, in its polarity
# Sign-off pairs registers by name with the RTL, and scan needs each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs rst_n

# Group the cells by module for reports, optimising across borders
set_keep_hierarchy -all -across

# Name the sources
set read_options [list -top $design_top]
foreach dir $design_include_dirs {
    lappend read_options -include $dir
}
foreach define $design_defines {
    lappend read_options -define $define
}
read_rtl {*}$read_options {*}$design_files

# Read the functional constraints of the grade that the layout is built at
read_sdc -read_dir /opt/signoff constraints/bellis_xsch_1172_func.sdc

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Synthesize with stages and hints for the equivalence check
# The hints tell the checker which enables became clock gates.
file delete -force $out_dir/hints
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Find the clock gates that synthesis inferred
# Their test pins are tied low; the RTL's own gates have theirs on
# test_mode.
set test_port test_mode
if {[llength [get_ports $test_port]] != 1} {
    error "synth: the design has no port $test_port for the clock gates' test pins"
}
set inferred_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set test_net [get_nets -of_objects [get_pins [get_full_name $cell]/SE]]
    if {[get_full_name $test_net] eq $test_port} {
        continue
    }
    set drivers [get_cells -of_objects [get_pins -of_objects $test_net -filter "direction == output"]]
    if {[llength $drivers] != 1 || ![string match TIELO* [get_property $drivers ref_name]]} {
        error "synth: [get_full_name $cell]/SE is neither on $test_port nor tied low"
    }
    lappend inferred_gates $cell
}

# Count the registers behind each inferred gate
set bank_sizes {}
set gated_count 0
foreach cell $inferred_gates {
    set gated_net [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
    set size [llength [get_pins -of_objects $gated_net -filter "direction == input"]]
    lappend bank_sizes $size
    incr gated_count $size
}
if {[llength $bank_sizes]} {
    set bank_sizes [lsort -integer $bank_sizes]
    puts "synth: [llength $inferred_gates] inferred clock gates over $gated_count registers,\
        banks of [lindex $bank_sizes 0] to [lindex $bank_sizes end]"
} else {
    puts "synth: no inferred clock gates"
}

# Join the test pins of the inferred gates to test_mode
# Synthesis ties the SE pin of each gate that it infers to a constant 0.
# Scan shift needs every gate open under test_mode, as the RTL's own gates
# are, and no synthesis command joins a pin, so the written netlist is
# edited: each such SE pin moves to the port, and a tie cell left unread
# goes. The netlist then equals the RTL with test_mode held at 0.
proc join_test_pins {netlist_file gate_names test_port} {
    set channel [open $netlist_file r]
    set lines [split [read $channel] "\n"]
    close $channel

    # Move the SE pins of the named gates, noting the nets they leave
    set wanted [dict create]
    foreach name $gate_names {
        dict set wanted [string map {/ .} $name] 1
    }
    set instance ""
    set left_nets [dict create]
    set joined 0
    set index 0
    foreach line $lines {
        if {[regexp {^  (\S+) \\?(\S+)\s+\($} $line -> cell name]} {
            set instance [expr {[string match ICG* $cell] && [dict exists $wanted $name] ? $name : ""}]
        } elseif {$instance ne "" && [regexp {^(\s+)\.SE\((.*)\)(,?)$} $line -> indent net comma]} {
            dict set left_nets [string trim $net] 1
            lset lines $index "$indent.SE($test_port)$comma"
            incr joined
        }
        incr index
    }
    if {$joined != [llength $gate_names]} {
        error "synth: joined $joined of [llength $gate_names] clock gate test pins"
    }

    # Count the uses of each net that the gates left
    # Pins, concatenations and assignments count; declarations do not. A
    # name is escaped (up to a blank) or plain.
    set use_counts [dict create]
    foreach line $lines {
        if {[regexp {^\s*(wire|input|output)\s} $line]} {
            continue
        }
        foreach word [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*} $line] {
            if {[dict exists $left_nets $word]} {
                dict incr use_counts $word
            }
        }
    }

    # Drop the tie cells that nothing reads now, with their nets
    set kept {}
    set block {}
    set dropped 0
    foreach line $lines {
        if {[llength $block]} {
            lappend block $line
            if {$line eq "  );"} {
                set unread 0
                foreach pin_line $block {
                    if {[regexp {^\s+\.L\((.*)\)$} $pin_line -> net]} {
                        set net [string trim $net]
                        set unread [expr {[dict exists $use_counts $net] && [dict get $use_counts $net] == 1}]
                    }
                }
                if {$unread} {
                    incr dropped
                } else {
                    lappend kept {*}$block
                }
                set block {}
            }
            continue
        }
        if {[regexp {^  TIELO\S* \S+\s+\($} $line]} {
            set block [list $line]
            continue
        }
        if {[regexp {^  wire (.*);$} $line -> net]} {
            set net [string trim $net]
            if {[dict exists $use_counts $net] && [dict get $use_counts $net] == 1} {
                continue
            }
        }
        lappend kept $line
    }

    # Write the netlist back
    set channel [open $netlist_file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    return [list $joined $dropped]
}

# Write the netlist and the reports
write_netlist -flat -paths $out_dir/$design_top.v
lassign [join_test_pins $out_dir/$design_top.v [lmap cell $inferred_gates { get_full_name $cell }] $test_port] joined dropped
puts "synth: $joined clock gate test pins joined to $test_port, $dropped unread tie cells removed"
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
puts "synth: netlist $out_dir/$design_top.v"
