# Scan flops and the matching core's threshold

set flow_stage scan_swap
source flow/common.tcl
open_stage 5_grid
set block [ord::get_db_block]
set db [ord::get_db]

# Find a master by name
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "scan_swap: the kit has no cell $name"
    }
    return $master
}

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap: the design has no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable_net
}

# Swap the matching core to LVT
# u_match holds the design's longest paths; its cells take the LVT twin of
# their RVT cell from the start.
set lvt_count 0
foreach inst [$block getInsts] {
    if {[unit_of [$inst getName]] ne "u_match"} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]} {
        $inst swapMaster [find_master $twin]
        incr lvt_count
    }
}
flow_note "$lvt_count cells of u_match swapped to LVT"

# Swap every flop for its scan twin
# DFFHQNx1..3 become SDFHx1..3 of the same threshold, under the same name,
# so that registers still pair with the RTL. SE joins scan_en; SI waits for
# the stitching after global placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    set scan_master [find_master SDFHx${size}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan_swap: $inst_name/$pin is unconnected"
        }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
if {[llength $refused]} {
    error "scan_swap: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
flow_note "$swapped flops swapped to SDFH"

# Join the new cells to the supplies
global_connect

save_stage 6_scan_swap
