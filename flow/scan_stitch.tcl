# Scan chains stitched by location

set flow_stage scan_stitch
source flow/common.tcl
open_stage 7_global
set block [ord::get_db_block]
set chain_count [flow_setting SCAN_CHAINS]

# Collect the scan flops with their centres
# Each chain takes one strip of the die, west to east, with an equal share
# of the flops; chain c starts at scan_in[c] and ends at scan_out[c].
# Spare flops, which carry the spare prefix, join no chain.
set flops {}
set spare_prefix [flow_setting SPARE_PREFIX]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: $flop_count scan flops for $chain_count chains"
}
set flops [lsort -integer -index 1 $flops]
flow_note "$flop_count scan flops into $chain_count chains"

# Find or make the net of a port
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Free a scan output from its tie cell
# The RTL ties the scan outputs low until stitching; synthesis drives each
# from one tie cell through a buffer. Walking back from the port, each
# buffer and the tie cell go once nothing else reads their output net.
proc free_scan_output {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        return
    }
    $port disconnect
    while {$net ne "NULL"} {
        set readers 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers > 0 || [llength [$net getBTerms]] > 0} {
            return
        }
        if {[llength $drivers] != 1} {
            error "scan_stitch: the old net of $name has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            set input_net NULL
        } elseif {[string match BUF* $master]} {
            set input_net [[$driver findITerm A] getNet]
        } else {
            error "scan_stitch: $name was driven by [$driver getName] ($master), not a tie cell or buffer"
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# Order and stitch each chain
# Within its strip a chain runs south through the western half and back
# north through the eastern half, so it crosses the die once each way.
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%5s %6s %9s %9s %9s %s" chain flops west_um east_um length_um "first .. last"]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $chain_count}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set south_going [lsort -integer -decreasing -index 2 [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]]
    set north_going [lsort -integer -increasing -index 2 [lsort -integer -index 1 [lrange $strip $half end]]]
    set order [concat $south_going $north_going]

    # Stitch the scan inputs along the order
    set previous_net [port_net "scan_in\[$chain\]"]
    set length 0
    set previous_x ""
    foreach entry $order {
        lassign $entry inst x y
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            error "scan_stitch: [$inst getName]/SI is already connected"
        }
        $scan_in connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_x ne ""} {
            set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous_x $x
        set previous_y $y
    }

    # End the chain at its scan output
    set output_name "scan_out\[$chain\]"
    free_scan_output $output_name
    [$block findBTerm $output_name] connect $previous_net

    puts $report [format "%5d %6d %9.1f %9.1f %9.1f %s .. %s" $chain [llength $order] \
        [ord::dbu_to_microns [lindex $strip 0 1]] [ord::dbu_to_microns [lindex $strip end 1]] \
        [ord::dbu_to_microns $length] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report
flow_note "chains in $reports_dir/scan_chains.rpt"

save_stage 8_scan_stitch
