# Damaged copy of the final layout for the spare check

# Read the inputs
# DAMAGE_DB: the database to damage; DAMAGE_OUT: the damaged copy;
# DAMAGE_KIND: the fault, one that scripts/check_spares.tcl must report
# under the item named, in a line that names what the last line of this
# script names:
# - groups: the group nearest the register farthest from a spare flop
#   removed, its cells and tie nets destroyed (spares.groups; the
#   distance of that register grows, spares.distance_flop);
# - ties: one input of one spare NAND2 cut from its tie net (spares.ties);
# - outputs: a buffer or inverter of the logic, which drives a net of the
#   design, renamed as one more member of a group, so that its name
#   carries the prefix (spares.outputs: the prefix does not hide it).
# Spare gates and tie nets are dont_touch, which bars their change: the
# faults lift it and set it again.
foreach name {DAMAGE_DB DAMAGE_OUT DAMAGE_KIND} {
    if {![info exists ::env($name)]} {
        error "damage: set $name"
    }
}
set prefix spare_
set kind $::env(DAMAGE_KIND)
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

# Give the centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the spare cells by group
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(g\[0-9\]+)_" [$inst getName]  -> group]} {
        dict lappend groups $group $inst
    }
}
if {![dict size $groups]} {
    error "damage: no cell carries the prefix $prefix"
}

if {$kind eq "groups"} {
    # Find the register farthest from a spare flop, and the group of that flop
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list {*}[centre $inst] [regsub "^${prefix}(g\[0-9\]+)_.*" [$inst getName] {\1}]]
        }
    }
    set farthest -1
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match $prefix* [$inst getName]]} {
            continue
        }
        lassign [centre $inst] x y
        set best -1
        foreach flop $flops {
            lassign $flop fx fy group
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set best_group $group
            }
        }
        if {$best > $farthest} {
            set farthest $best
            set register [$inst getName]
            set victim $best_group
        }
    }

    # Remove that group: its cells and its tie nets
    set nets {}
    foreach level {high low} {
        set net [$block findNet $prefix${victim}_$level]
        if {$net eq "NULL"} {
            error "damage: group $prefix$victim has no net $prefix${victim}_$level"
        }
        $net setDoNotTouch 0
        lappend nets $net
    }
    foreach inst [dict get $groups $victim] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    puts [format "damage: groups: group %s%s removed, %d cells and its tie nets; it held the spare flop nearest %s, %.2f um away" \
        $prefix $victim [llength [dict get $groups $victim]] $register [ord::dbu_to_microns $farthest]]
    set named $victim
} elseif {$kind eq "ties"} {
    # Cut one input of the first spare NAND2 from its tie net
    set gate NULL
    foreach inst [dict get $groups [lindex [lsort [dict keys $groups]] 0]] {
        if {[string match NAND2* [[$inst getMaster] getName]]} {
            set gate $inst
            break
        }
    }
    if {$gate eq "NULL"} {
        error "damage: no spare NAND2 in the first group"
    }
    set iterm [$gate findITerm B]
    set net [$iterm getNet]
    $gate setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    puts "damage: ties: [$gate getName]/B cut from [$net getName]"
    set named [$gate getName]/B
} elseif {$kind eq "outputs"} {
    # Find a buffer or inverter of the logic that drives a net of the design
    # Not a cell of the clock tree: its input net is no clock net.
    set cell NULL
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x[0-9]+_} $master] || [string match $prefix* [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"
            || [string match clk* [$input getName]] || [llength [$output getITerms]] < 2} {
            continue
        }
        set cell $inst
        break
    }
    if {$cell eq "NULL"} {
        error "damage: no buffer or inverter of the logic found"
    }

    # Rename it as one more member of the first group, in the form of a spare
    set group [lindex [lsort [dict keys $groups]] 0]
    set member [expr {[string match INV* [[$cell getMaster] getName]] ? "inv" : "buf"}]
    for {set n 0} {[$block findInst $prefix${group}_${member}_$n] ne "NULL"} {incr n} {}
    set old_name [$cell getName]
    set new_name $prefix${group}_${member}_$n
    if {![$cell rename $new_name]} {
        error "damage: $old_name could not be renamed $new_name"
    }
    puts "damage: outputs: $old_name ([[$cell getMaster] getName]), which drives [[[$cell findITerm Y] getNet] getName], renamed $new_name"
    set named $new_name
} else {
    error "damage: DAMAGE_KIND is '$kind', not groups, ties or outputs"
}

write_db $::env(DAMAGE_OUT)
puts "damage: wrote $::env(DAMAGE_OUT)"
puts "damage: the check must name $named"
