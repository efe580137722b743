# Floorplan and scan checks of the placed layout

# Read the inputs
# CHECK_DB: the placed database; CHECK_NETLIST: the synthesized netlist;
# the flow settings and the pin order come from flow/config.tcl.
source flow/config.tcl
foreach name {CHECK_DB CHECK_NETLIST} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "check: FAIL setup: $name names no file"
        puts "0 passed, 1 failed"
        exit 1
    }
}
set passed 0
set failed 0
puts "check: $::env(CHECK_DB) against flow/config.tcl and $::env(CHECK_NETLIST)"

# Record one check's outcome
proc judge {item ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check: pass $item: $text"
    } else {
        incr failed
        puts "check: FAIL $item: $text"
    }
}

# Convert database units to um
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Read a setting of the flow: the environment first, as in the flow
proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return [dict get $::flow_config $name]
}

# Give a cell's area in um2
proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Open the placed layout
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set memory_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}

# Name the prefix of the spare cells
# Spare flops are scan flops on no chain, with SE, SI and CLK tied low; the
# scan and threshold items leave out every cell with the prefix. The spare
# check, scripts/check_spares.tcl, proves that every prefixed cell has tied
# inputs and open outputs.
set spare_prefix spare_

# ---------------------------------------------------------------- outline

# Sum the synthesized netlist's cells from its text
set channel [open $::env(CHECK_NETLIST) r]
set netlist [read $channel]
close $channel
set start_area 0.0
set start_cells 0
foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $netlist] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        continue
    }
    set start_area [expr {$start_area + [master_area $master]}]
    incr start_cells
}

# Check the starting utilization and the aspect ratio
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set start_utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
# The outline was frozen from the frozen RTL at the target; later RTL in the
# frozen core moves the figure (release 2.0's netlist 46.41%, release
# 2.1's gates 46.91%), so it is held to the band that make measure holds
# it to, 2 points either side of the target (Plan of bellis_xsch, section
# Sizes and margins).
set target [setting CORE_UTILIZATION]
set band 2.0
judge outline.utilization [expr {$start_cells > 0 && abs($start_utilization - $target) <= $band}] \
    [format "%d synthesized cells and memories fill %.2f%% of the core, for a target of %s%% within %.1f points" $start_cells $start_utilization $target $band]
# The die's height is a whole number of rows, its width a whole number of
# sites, and its height over its width is DIE_ASPECT_RATIO to 1 nm of width.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set rows [expr {$die_height / 0.270}]
set sites [expr {$die_width / 0.054}]
set on_grid [expr {abs($rows - round($rows)) < 1e-6 && abs($sites - round($sites)) < 1e-6}]
set ratio [expr {$die_height / $die_width}]
set exact [expr {abs($die_height - $die_width * [setting DIE_ASPECT_RATIO]) < 0.001}]
judge outline.aspect [expr {$on_grid && $exact}] \
    [format "die %.3f x %.3f um, height over width %.5f, %s rows, %s sites" $die_width $die_height $ratio \
        [format %.3f $rows] [format %.3f $sites]]

# ---------------------------------------------------------------- memories

# Find the memories of each group
array set tile {}
set memory_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $memory_masters} {
        continue
    }
    incr memory_count
    if {[regexp {g_group\\?\[([0-9]+)\\?\]\.u_group\.} [$inst getName] -> group]} {
        set tile($group,$master) $inst
    }
}
judge memories.count [expr {$memory_count == 24 && [array size tile] == 24}] \
    "$memory_count memories, [array size tile] in the groups g_group\[0\] to g_group\[7\]"

# Check orientation, flush top edges and the tile order
# Unicast store and register file face east (MY), the multicast store
# faces west (R0); the stores' tops lie within one M4 step of the core top.
set wrong {}
set previous_east [$core xMin]
for {set group 0} {$group < 8} {incr group} {
    foreach {master orientation} {fakeram7_256x32 MY fakeregfile_128x64 MY fakeram_256x64 R0} {
        if {![info exists tile($group,$master)]} {
            lappend wrong "group $group has no $master"
            continue
        }
        set inst $tile($group,$master)
        if {[$inst getOrient] ne $orientation} {
            lappend wrong "[$inst getName] is [$inst getOrient], not $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    if {[info exists tile($group,fakeram7_256x32)] && [info exists tile($group,fakeram_256x64)] && [info exists tile($group,fakeregfile_128x64)]} {
        set uc [$tile($group,fakeram7_256x32) getBBox]
        set mc [$tile($group,fakeram_256x64) getBBox]
        set rf [$tile($group,fakeregfile_128x64) getBBox]
        foreach box [list $uc $mc] {
            if {[$core yMax] - [$box yMax] > [ord::microns_to_dbu 0.048]} {
                lappend wrong "group $group: a store's top lies [um [expr {[$core yMax] - [$box yMax]}]] um below the core"
            }
        }
        if {[$rf yMax] != [$uc yMin] || [$rf xMin] != [$uc xMin]} {
            lappend wrong "group $group: the register file does not sit under the unicast store"
        }
        set channel_width [um [expr {[$mc xMin] - [$uc xMax]}]]
        if {$channel_width < [setting PIN_CHANNEL_WIDTH]} {
            lappend wrong "group $group: pin channel $channel_width um"
        }
        if {[$uc xMin] < $previous_east} {
            lappend wrong "group $group lies west of group [expr {$group - 1}]"
        }
        set previous_east [$mc xMax]
    }
}
judge memories.tiles [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "8 tiles west to east, stores flush with the core top, orientations MY, MY, R0"}]

# ---------------------------------------------------------------- keep-outs

# Check that each pin channel is blocked and empty
set channel_boxes {}
for {set group 0} {$group < 8} {incr group} {
    if {[info exists tile($group,fakeram7_256x32)] && [info exists tile($group,fakeram_256x64)]} {
        set uc [$tile($group,fakeram7_256x32) getBBox]
        set mc [$tile($group,fakeram_256x64) getBBox]
        lappend channel_boxes [list [$uc xMax] [$mc yMin] [$mc xMin] [$mc yMax]]
    }
}
set blocked 0
foreach box $channel_boxes {
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $box 0] && [$area yMin] <= [lindex $box 1] && [$area xMax] >= [lindex $box 2] && [$area yMax] >= [lindex $box 3]} {
            incr blocked
            break
        }
    }
}
judge keepouts.channels [expr {$blocked == 8}] "$blocked of 8 pin channels under a placement blockage"

# Check that no cell lies in a channel or within the halo of a memory
set halo [ord::microns_to_dbu [setting MACRO_ROWS_HALO]]
set intruders {}
set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $memory_masters} {
        set box [$inst getBBox]
        lappend memory_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout [concat $memory_boxes $channel_boxes] {
        lassign $keepout lx ly ux uy
        if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge keepouts.halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [setting MACRO_ROWS_HALO] um of a memory or in a pin channel [lrange $intruders 0 4]"

# Check that the matching core lies in its region
set region [$block findRegion match_region]
set outside 0
set members 0
if {$region ne "NULL"} {
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
        if {![regexp {^\\?u_match[./]} [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        incr members
        set box [$inst getBBox]
        set inside 0
        foreach boundary $boxes {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
}
judge keepouts.match_region [expr {$region ne "NULL" && $members > 0 && $outside == 0}] \
    "$members cells of u_match, $outside outside the region match_region"

# ---------------------------------------------------------------- pins

# Read the pin order: edges, spans and ports west to east
set channel [open [setting PIN_ORDER_FILE] r]
set order {}
set edge ""
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "edge"} {
        set edge [lindex $words 1]
        continue
    }
    foreach word $words {
        if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $word -> name first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend order [list "$name\[$bit\]" $edge]
            }
        } else {
            lappend order [list $word $edge]
        }
    }
}
close $channel

# Check each pin's edge, layer and order
set wrong {}
set last_x(south) -1
set last_x(north) -1
set pin_layer [setting PIN_LAYER]
foreach entry $order {
    lassign $entry name edge
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend wrong "$name is no port"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend wrong "$name has [llength $pins] pins"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$layer ne $pin_layer} {
        lappend wrong "$name on $layer"
    }
    if {$edge eq "south" && [$box yMin] != [$die yMin]} {
        lappend wrong "$name is not on the south edge"
    }
    if {$edge eq "north" && [$box yMax] != [$die yMax]} {
        lappend wrong "$name is not on the north edge"
    }
    if {$x <= $last_x($edge)} {
        lappend wrong "$name is out of order on the $edge edge"
    }
    set last_x($edge) $x
}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr port_count
    }
}
if {$port_count != [llength $order]} {
    lappend wrong "the design has $port_count ports, the pin order [llength $order]"
}
judge pins.order [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $order] pins on $pin_layer, on their edges, west to east as flow/pin_order.txt lists them"}]

# Check that the south pins lie in the middle 60 percent
set die_width [um [$die dx]]
set stray {}
foreach entry $order {
    lassign $entry name edge
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$edge eq "south" && abs($x - $die_width / 2) > 0.3 * $die_width} {
        lappend stray $name
    }
}
judge pins.south_span [expr {[llength $stray] == 0}] "[llength $stray] south pins outside the middle 60% [lrange $stray 0 4]"

# Check that the north pins lie in the gap between tiles 3 and 4
set stray {}
if {[info exists tile(3,fakeram_256x64)] && [info exists tile(4,fakeram7_256x32)]} {
    set gap_west [[$tile(3,fakeram_256x64) getBBox] xMax]
    set gap_east [[$tile(4,fakeram7_256x32) getBBox] xMin]
    foreach entry $order {
        lassign $entry name edge
        set bterm [$block findBTerm $name]
        if {$edge ne "north" || $bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box xMin] < $gap_west || [$box xMax] > $gap_east} {
            lappend stray $name
        }
    }
    set gap_text [format "%.2f to %.2f um" [um $gap_west] [um $gap_east]]
} else {
    lappend stray "(tiles 3 and 4 not found)"
    set gap_text "unknown"
}
judge pins.north_gap [expr {[llength $stray] == 0}] "[llength $stray] north pins outside the centre gap $gap_text [lrange $stray 0 4]"

# ---------------------------------------------------------------- scan

# Follow a net back through buffers and inverters to its source
# Gives {port NAME inversions}, {pin ITERM inversions} or {none "" 0}.
proc net_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master] || [string match CKINVDC* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list pin $driver $inversions]
        }
    }
    return [list none "" 0]
}

# Collect the flops and where their scan inputs come from
set flops {}
set plain_flops {}
set enable_wrong 0
array set next_of {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr spare_flops
        }
        continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
        lappend flops $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [lrange [net_source $enable] 0 1] ne [list port scan_en] || [lindex [net_source $enable] 2] % 2} {
            incr enable_wrong
        }
        set scan_input [[$inst findITerm SI] getNet]
        if {$scan_input ne "NULL"} {
            lassign [net_source $scan_input] kind source inversions
            if {$kind eq "pin"} {
                set next_of([[$source getInst] getName]) $inst
            } elseif {$kind eq "port"} {
                set next_of($source) $inst
            }
        }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
        lappend plain_flops [$inst getName]
    }
}
judge scan.flops [expr {[llength $flops] > 0 && [llength $plain_flops] == 0}] \
    "[llength $flops] SDFH flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 4]; $spare_flops spare flops (prefix $spare_prefix) left out"
judge scan.enable [expr {$enable_wrong == 0}] "$enable_wrong scan flops whose SE is not scan_en through buffers and inverter pairs"

# Walk each chain from scan_in[c] to scan_out[c]
# A chain crosses the die at most once each way: it passes between the
# northern and the southern third of the core at most twice (one trip
# south and back to its scan output on the north edge). The chains' median
# x rises from chain to chain, west to east.
set third [expr {[$core dy] / 3}]
set south_line [expr {[$core yMin] + $third}]
set north_line [expr {[$core yMax] - $third}]
set chain_count [setting SCAN_CHAINS]
set visited 0
set chain_wrong {}
set lengths {}
set previous_median ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set key "scan_in\[$chain\]"
    set length 0
    set crossings 0
    set band ""
    set xs {}
    while {[info exists next_of($key)]} {
        set inst $next_of($key)
        unset next_of($key)
        incr length
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs $x
        set now [expr {$y >= $north_line ? "north" : ($y <= $south_line ? "south" : "")}]
        if {$now ne ""} {
            if {$band ne "" && $now ne $band} {
                incr crossings
            }
            set band $now
        }
        set key [$inst getName]
    }
    incr visited $length
    lappend lengths $length

    # Check the chain's end at its scan output
    set output [$block findBTerm "scan_out\[$chain\]"]
    set ends_right 0
    if {$output ne "NULL" && [$output getNet] ne "NULL" && $length > 0} {
        lassign [net_source [$output getNet]] kind source inversions
        if {$kind eq "pin" && [[$source getInst] getName] eq $key} {
            set ends_right 1
        }
    }
    if {!$ends_right} {
        lappend chain_wrong "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$crossings > 2} {
        lappend chain_wrong "chain $chain crosses the die $crossings times"
    }
    if {$length > 0} {
        set median [lindex [lsort -integer $xs] [expr {$length / 2}]]
        if {$previous_median ne "" && $median <= $previous_median} {
            lappend chain_wrong [format "chain %d lies west of chain %d" $chain [expr {$chain - 1}]]
        }
        set previous_median $median
    }
}
judge scan.chains [expr {[llength $chain_wrong] == 0}] \
    [expr {[llength $chain_wrong] ? [join [lrange $chain_wrong 0 4] "; "] : "$chain_count chains from scan_in to scan_out, west to east, each crossing the die at most once each way"}]
judge scan.coverage [expr {$visited == [llength $flops]}] "$visited of [llength $flops] scan flops lie on a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge scan.balance [expr {$shortest > 0 && $longest - $shortest <= 1}] "chains of $shortest to $longest flops"

# ---------------------------------------------------------------- layers

# Check the routing and supply layers
set layer_wrong {}
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
    lappend layer_wrong "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"
}
if {[[[$db getTech] findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel] < 1} {
    lappend layer_wrong "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER] is no routing layer"
}
set top_level [[[$db getTech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend layer_wrong "[$net getName] has wire on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set layers {}
    if {$supply ne "NULL"} {
        foreach bterm [$supply getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set mesh {}
        foreach swire [$supply getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                    lappend mesh [[$shape getTechLayer] getName]
                }
            }
        }
        # The grid has straps on every layer but M3 and M4 (Plan of
        # bellis_xsch, section Power grid): M7 straps join M6 to M8.
        foreach layer {M1 M2 M5 M6 M7 M8 M9} {
            if {$layer ni $mesh} {
                lappend layer_wrong "$net has no straps on $layer"
            }
        }
        foreach layer {M3 M4} {
            if {$layer in $mesh} {
                lappend layer_wrong "$net has straps on the signal layer $layer"
            }
        }
    }
    if {[llength $layers] == 0 || [lsort -unique $layers] ne "M9"} {
        lappend layer_wrong "$net pins on [lsort -unique $layers], not on M9 alone"
    }
}
judge layers.routing [expr {[llength $layer_wrong] == 0}] \
    [expr {[llength $layer_wrong] ? [join [lrange $layer_wrong 0 4] "; "] : "signals M2 to M7; supply rails M1, M2, straps M5 to M9, pins M9"}]

# ---------------------------------------------------------------- thresholds

# Check the SLVT share of the cells, spare cells left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
judge cells.slvt [expr {$share <= 28.0}] [format "SLVT %.1f%% of %d cells, at most 28%%" $share $cells]

# Report the outcome
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
