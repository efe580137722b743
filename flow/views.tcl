# Hand-off views of one corner and mode: parasitics, timing model, and at
# SS the abstract and the netlist

# Each corner and mode is written in a session of its own: with several
# corners loaded, a fast view can take the slow corner's clock-to-output.
# VIEW_MODE func reads the layout's own constraints (SDC_FILE, the
# functional mode at 1171.875 MHz), extracts the routed wires and writes
# the corner's SPEF, the functional model and, at SS, the netlist and the
# abstract. VIEW_MODE shift reads the scan shift constraints
# (constraints/bellis_xsch_shift.sdc) and the SPEF that the func session of
# the corner wrote, and writes the shift model; so the parasitics are
# extracted once a corner, and both models rest on the same file.
set flow_stage views
source flow/common.tcl
source flow/views_common.tcl
set corner [string toupper [flow_setting VIEW_CORNER]]
if {$corner ni {SS TT FF}} {
    error "flow: VIEW_CORNER is '$corner', not SS, TT or FF"
}
set mode [flow_setting VIEW_MODE]
if {$mode ni {func shift}} {
    error "flow: VIEW_MODE is '$mode', not func or shift"
}
set lower [string tolower $corner]
set views_dir [flow_setting VIEWS_DIR]
file mkdir $views_dir
set spef $views_dir/${design_top}_$lower.spef

# Read the libraries of the corner, the memories' typical view last
read_corner_libraries $corner

# Read the final layout and the mode's constraints without the input driver
# The timing model leaves the driver out: its arcs would otherwise carry
# the driver's delay, and the top adds its own.
flow_note "reading final at $corner for the $mode mode"
read_db $results_dir/final.odb
set ::clock_tree_built 1
set ::sdc_views 1
if {$mode eq "func"} {
    set source_sdc [flow_setting SDC_FILE]
} else {
    set source_sdc constraints/${design_top}_shift.sdc
}
read_sdc $source_sdc
set_wire_values

# Extract the routed wires and write them as SPEF, or read that file
# The kit's rules hold one model (index 0), which serves every corner, so
# the three files carry the same resistances and capacitances; the timer
# then reads the written file, so that the timing model is computed on the
# parasitics that are handed over. The shift session of the corner reads
# the file that the func session wrote.
if {$mode eq "func"} {
    set rules $platform_dir/rcx_patterns.rules
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    flow_note "wrote $spef"
} elseif {![file isfile $spef]} {
    error "flow: no $spef: the func session of $corner writes it first"
}
read_spef $spef
set period [format %g [get_property [get_clocks clk] period]]
flow_note "timing $source_sdc at $corner with $spef: clock period $period ps"

# Write the timing model of the corner and mode
# The model's check arcs carry the block's derates, since the top cannot
# apply them to a check; its delay arcs leave them to the top, which
# derates the model's delays as its own cells'. flow/views_pins.tcl then
# corrects this raw model for the top's drivers and writes the hand-off
# model; both work files stay in the folder work/ of the views. A model
# holds no clock period: its arcs count from the clk pin, so the functional
# model written under the 1171.875 MHz constraints serves the 976.5625 MHz
# grade too, which make model-check shows at both periods.
set name ${design_top}_${mode}_$lower
set work_dir $views_dir/work
file mkdir $work_dir
write_timing_model -library_name $name -cell_name $design_top $work_dir/$name.lib.raw
flow_note "wrote $work_dir/$name.lib.raw"

# Measure the port margins of the flat netlist with the top's driver
# The top times the model with each input pin a lumped capacitance, while
# the routed net's resistance shields part of it from the driver; the
# model's tables also read the slew at the pin, not along the net. So the
# flat netlist is timed here as the top would drive it, with the limits'
# port driver at every input, the clock too, with the constraints' derates
# and without uncertainty; flow/views_pins.tcl times the model alike, under
# the top's constraints of the same mode and period
# (constraints/bellis_xsch_top_check.sdc, without uncertainty), and moves
# each arc by which the model reads the more optimistic. The margins file
# gives for each input port the setup and hold margins of a rising and a
# falling input (the slack less the input's own arrival, so the budget
# cancels), and for each output port its early and late arrival of a rise
# and a fall (flow/views_common.tcl, port_margins); 'none' where no such
# path is timed. A setup margin holds the period, so the file's first line
# names the mode and the period, which flow/views_pins.tcl reads.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set margins $work_dir/${name}_margins.txt
set channel [open $margins w]
puts $channel "# mode $mode period $period"
puts $channel "# input PORT SETUP_RISE SETUP_FALL HOLD_RISE HOLD_FALL | output PORT EARLY_RISE LATE_RISE EARLY_FALL LATE_FALL"
puts $channel "# flat netlist at $corner under $source_sdc, BUFx2_ASAP7_75t_R at every input, derated, no uncertainty, ps"
puts $channel [join [port_margins] "\n"]
close $channel
flow_note "wrote $margins"

# Write the netlist and the abstract once, with the slow corner's func session
if {$corner eq "SS" && $mode eq "func"} {
    # Write the netlist without the cells that hold no logic
    # Fill, decap, tap and end cells are found by their LEF class.
    set block [ord::get_db_block]
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && [$master getName] ni $physical} {
            lappend physical [$master getName]
        }
    }
    set netlist $views_dir/$design_top.v
    write_verilog -remove_cells $physical $netlist
    flow_note "wrote $netlist without [join [lsort $physical] {, }]"

    # Write the abstract
    # The tool blocks every layer in use over the die. The abstract keeps that
    # for the signal layers up to the highest routing layer; above them it
    # blocks only the block's own supply straps below the pin layer of the
    # supplies, so that the top reaches the supply pins and runs its own grid
    # beside the straps. Implant layers stay out: the top routes no shape on
    # them.
    set abstract $views_dir/$design_top.lef
    write_abstract_lef -bloat_occupied_layers $abstract.tool
    set tech [[ord::get_db] getTech]
    set signal_top [[$tech findLayer [flow_setting MAX_ROUTING_LAYER]] getRoutingLevel]
    set supply_top 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    set die [$block getDieArea]
    set um [expr {double([$block getDbUnitsPerMicron])}]
    set obstructions {}
    for {set level 1} {$level <= $signal_top} {incr level} {
        set layer [$tech findRoutingLayer $level]
        lappend obstructions "    LAYER [$layer getName] ;" \
            [format "     RECT  %g %g %g %g ;" [expr {[$die xMin] / $um}] [expr {[$die yMin] / $um}] [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]]
    }
    for {set level [expr {$signal_top + 1}]} {$level < $supply_top} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set rects {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $layer} {
                        lappend rects [format "     RECT  %g %g %g %g ;" [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
                    }
                }
            }
        }
        if {[llength $rects]} {
            lappend obstructions "    LAYER [$layer getName] ;" {*}$rects
        }
    }
    set channel [open $abstract.tool r]
    set text [read $channel]
    close $channel
    file delete $abstract.tool
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
        error "flow: the abstract that the tool wrote has no OBS section"
    }
    set text [string replace $text {*}$section "\n  OBS\n[join $obstructions \n]\n  END\n"]
    set channel [open $abstract w]
    puts -nonewline $channel $text
    close $channel
    flow_note "wrote $abstract: obstructions over the die on routing layers 1 to $signal_top, supply straps below layer $supply_top"
}
