# Global placement

set flow_stage global_place
source flow/common.tcl
open_stage 6_scan_swap

# Place the port registers of the grant and bus ports at their pins
# At 0.853 ns the budget inside the block is 311 ps for a gnt_ output and
# 263 ps for an ahb_ output or input (Plan of bellis_xsch, section Release
# 2.0), while the register's other side has the whole cycle; timing-driven
# placement had left the bus unit's read data registers up to 248 um from
# their pins (Run 13). So each register that drives a gnt_ or ahb_ output
# alone, through at most the inverter or buffer behind its QN pin, moves
# with that cell beside its pin, and so does each register that is the one
# load of an ahb_ input; a register joined to anything else on the port's
# side stays where it is. They go to the pin's place, a row inside the
# core, and stay fixed there while the placer places the rest, so that
# their logic comes towards them; then they are released, and placement
# repair buffers their other side and detailed placement legalizes them.
# This works on the synthesized netlist, before the placer buffers any net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the cells between an output port and its register
# Walks back from the port through single-input cells: the port's net may
# have no other load, each net behind it only the cell the walk came from.
# Returns the cells, the register last, or an empty list.
proc output_register_cells {bterm} {
    set net [$bterm getNet]
    set cells {}
    for {set step 0} {$step < 3} {incr step} {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {[llength $drivers] != 1 || $loads > ($step == 0 ? 0 : 1)} {
            return {}
        }
        set inst [[lindex $drivers 0] getInst]
        lappend cells $inst
        if {[[$inst getMaster] isSequential]} {
            return $cells
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Find the register of an input port: the net's one load, a register
proc input_register_cells {bterm} {
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        return {}
    }
    set inst [[lindex $loads 0] getInst]
    if {![[$inst getMaster] isSequential]} {
        return {}
    }
    return [list $inst]
}

set moved 0
set port_cells {}
set kept {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    if {$direction eq "OUTPUT" && ([string match gnt_* $name] || [string match ahb_* $name])} {
        set cells [output_register_cells $bterm]
    } elseif {$direction eq "INPUT" && [string match ahb_* $name]} {
        set cells [input_register_cells $bterm]
    } else {
        continue
    }
    if {![llength $cells]} {
        lappend kept $name
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $row_height), [$core xMax] - 2 * $row_height)}]
    set y [expr {min(max($y, [$core yMin] + $row_height), [$core yMax] - 2 * $row_height)}]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend port_cells $inst
    }
    incr moved
}
flow_note [format "placed %d port registers at their pins; %d ports kept out (%s)" \
    $moved [llength $kept] [join $kept {, }]]

# Place the cells for wire length, timing and routes
# The memories, pins and taps stay; u_match stays in its region. The
# placer also swells cells where its own routes find crowding.
set density [flow_setting PLACE_DENSITY]
flow_note "placing at density $density"
global_placement -timing_driven -routability_driven -density $density -random_seed [flow_setting PLACE_SEED]

# Release the port registers to repair and detailed placement
foreach inst $port_cells {
    $inst setPlacementStatus PLACED
}

# Report the estimated timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_global
