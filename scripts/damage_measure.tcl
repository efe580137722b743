# Damaged copy of a database for the layout measurements

# Read the inputs
# DAMAGE_DB: the database to damage; DAMAGE_OUT: the damaged copy. The same
# three faults go into the measured and the starting database; each is one
# that scripts/measure_layout.tcl must report under the items named.
foreach name {DAMAGE_DB DAMAGE_OUT} {
    if {![info exists ::env($name)]} {
        error "damage: set $name"
    }
}
read_db $::env(DAMAGE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Name the prefix of the spare cells
# The measurements leave the spares out of the SLVT and hold-buffer shares,
# and so do the faults; the spare check, scripts/check_spares.tcl, proves
# that every prefixed cell has tied inputs and open outputs.
set spare_prefix spare_

# Give a cell's area in um2
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Tell logic cells from macros, physical cells and spares
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match $::spare_prefix* [$inst getName]]}
}

# Shrink the core to 90 percent of its width and height (utilization.start)
# The cells then fill 1 / 0.81 times the share they filled before.
set core [$block getCoreArea]
set width [expr {[$core dx] * 9 / 10}]
set height [expr {[$core dy] * 9 / 10}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]]
puts [format "damage: core shrunk to %.3f x %.3f um" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

# Sum the logic area and the hold buffers already there
set logic_area 0.0
set hold_area 0.0
set last_number 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $inst]} {
        continue
    }
    set logic_area [expr {$logic_area + [master_area $master]}]
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        set hold_area [expr {$hold_area + [master_area $master]}]
        set last_number [expr {max($last_number, $number)}]
    }
}

# Add buffers named as hold repair names them (hold_buffers, hold_buffers.start)
# They are added until hold buffers make 12 percent of the logic area.
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set added 0
while {$hold_area < 0.12 * $logic_area} {
    incr last_number
    if {[$block findInst hold$last_number] ne "NULL"} {
        continue
    }
    odb::dbInst_create $block $buffer hold$last_number
    set hold_area [expr {$hold_area + [master_area $buffer]}]
    set logic_area [expr {$logic_area + [master_area $buffer]}]
    incr added
}
puts [format "damage: added %d buffers named hold<number>; hold buffers now %.1f of %.1f um2" $added $hold_area $logic_area]

# Swap logic cells to their SLVT twins until 30 percent are SLVT (slvt)
set logic_cells {}
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $inst]} {
        continue
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    } else {
        lappend logic_cells $inst
    }
}
set total [expr {$slvt_count + [llength $logic_cells]}]
set swapped 0
foreach inst $logic_cells {
    if {$slvt_count >= 0.30 * $total} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        continue
    }
    $inst swapMaster $twin
    incr slvt_count
    incr swapped
}
puts [format "damage: swapped %d cells to SLVT; %d of %d logic cells are SLVT" $swapped $slvt_count $total]

write_db $::env(DAMAGE_OUT)
puts "damage: wrote $::env(DAMAGE_OUT)"
