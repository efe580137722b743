# Damaged copy of the placed layout for the layout check

# Read the inputs
# DAMAGE_DB: the placed database; DAMAGE_OUT: the damaged copy. Each fault
# is one that scripts/check_layout.tcl must report under the item named.
foreach name {DAMAGE_DB DAMAGE_OUT} {
    if {![info exists ::env($name)]} {
        error "damage: set $name"
    }
}
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

# Name the prefix of the spare cells, which no fault picks
# Spare flops lie on no chain; the spare check, scripts/check_spares.tcl,
# proves that every prefixed cell has tied inputs and open outputs.
set spare_prefix spare_

# Turn one unicast store to face west (memories.tiles)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [regexp {g_group\\?\[5\\?\]\.u_group\.} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        puts "damage: [$inst getName] turned to R0"
    }
}

# Swap the places of two south pins (pins.order)
set first [lindex [[$block findBTerm {egr_ready[3]}] getBPins] 0]
set second [lindex [[$block findBTerm {egr_ready[4]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {bpin offset} [list $first $shift $second [expr {-$shift}]] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set coordinates [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$coordinates
}
puts "damage: egr_ready\[3\] and egr_ready\[4\] swapped"

# Move the westmost scan flop of the north third south (scan.chains)
# That flop lies on chain 0, which then crosses the die twice more.
set core [$block getCoreArea]
set north_line [expr {[$core yMax] - [$core dy] / 3}]
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]] && [[$inst getBBox] yMin] > $north_line} {
        if {$flop eq "" || [[$inst getBBox] xMin] < [[$flop getBBox] xMin]} {
            set flop $inst
        }
    }
}
$flop setLocation [[$flop getBBox] xMin] [expr {[$core yMin] + [ord::microns_to_dbu 1.08]}]
puts "damage: [$flop getName] moved to the south edge"

# Cut one chain (scan.chains, scan.coverage)
set count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        incr count
        if {$count == 100} {
            [$inst findITerm SI] disconnect
            puts "damage: [$inst getName]/SI cut"
            break
        }
    }
}

# Widen the die by one site (outline.aspect)
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [ord::microns_to_dbu 0.054]}] [$die yMax]]
puts "damage: die widened by one site"

write_db $::env(DAMAGE_OUT)
puts "damage: wrote $::env(DAMAGE_OUT)"
