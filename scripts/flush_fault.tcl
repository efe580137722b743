# Netlist copy with one scan chain one flop short

# Read the arguments
# The copy takes the first flop of the chain out of the chain: the next
# flop's SI is joined to the first flop's SI net. The chain is then one
# flop shorter and has the other polarity, and the flush must fail on it.
if {[llength $argv] != 4} {
    puts stderr "usage: tclsh scripts/flush_fault.tcl NETLIST CHAIN_REPORT CHAIN OUT_NETLIST"
    exit 2
}
lassign $argv netlist_file report_file fault_chain out_file
foreach file [list $netlist_file $report_file] {
    if {![file exists $file]} {
        puts stderr "flush_fault: $file does not exist"
        exit 1
    }
}

# Find the chain's first flop in the report
set first ""
set channel [open $report_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\d+)\s+\d+\s+.*\s(\S+) \.\. \S+$} $line -> chain name] && $chain == $fault_chain} {
        set first [string map {\\ ""} $name]
    }
}
close $channel
if {$first eq ""} {
    puts stderr "flush_fault: $report_file has no chain $fault_chain"
    exit 1
}

# Read the netlist's instances
# Each instance statement runs from its master's line to the line that
# ends in ");". For each one keep its lines, master and pin nets.
set channel [open $netlist_file r]
set lines [split [read $channel] "\n"]
close $channel
set instances [dict create]
set current ""
set index 0
foreach line $lines {
    if {$current eq "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(} $line -> master name]
            && $master ni {module input output inout wire assign}} {
        set current [string map {\\ ""} $name]
        dict set instances $current master $master
        dict set instances $current start $index
        dict set instances $current pins {}
    }
    if {$current ne ""} {
        foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $line] {
            dict set instances $current pins $pin [string trim $net]
        }
        if {[regexp {\);\s*$} $line]} {
            dict set instances $current end $index
            set current ""
        }
    }
    incr index
}
puts "flush_fault: [dict size $instances] instances read from $netlist_file"

# Index the scan inputs and buffer inputs by net
# Spare cells (the spare prefix) are left out by their prefix:
# scripts/check_spares.tcl proves on the final layout that their inputs sit
# on their group's tie nets and their outputs are open, so none of them is
# on a chain.
set spare_prefix spare_
set readers [dict create]
dict for {name instance} $instances {
    set master [dict get $instance master]
    set pins [dict get $instance pins]
    if {[string match $spare_prefix* $name]} {
        continue
    }
    if {[string match SDFH* $master] && [dict exists $pins SI]} {
        dict lappend readers [dict get $pins SI] [list $name SI]
    } elseif {[regexp {^(BUF|HB)} $master] && [dict exists $pins A]} {
        dict lappend readers [dict get $pins A] [list $name A]
    }
}

# Follow the first flop's output to the next flop's scan input
# Repair may have put buffers into the link; they are passed through.
if {![dict exists $instances $first]} {
    puts stderr "flush_fault: the netlist has no instance $first"
    exit 1
}
set first_pins [dict get $instances $first pins]
set bypass_net [dict get $first_pins SI]
set net [dict get $first_pins QN]
set next ""
for {set step 0} {$step < 16 && $next eq ""} {incr step} {
    if {![dict exists $readers $net] || [llength [dict get $readers $net]] != 1} {
        puts stderr "flush_fault: the net $net after $first has no single scan or buffer reader"
        exit 1
    }
    lassign [lindex [dict get $readers $net] 0] reader pin
    if {$pin eq "SI"} {
        set next $reader
    } else {
        set net [dict get $instances $reader pins Y]
    }
}
if {$next eq ""} {
    puts stderr "flush_fault: no scan input within 16 buffers of $first"
    exit 1
}

# Join the next flop's scan input to the first flop's
# An escaped name ends at white space, so one is kept before the ")".
set start [dict get $instances $next start]
set end [dict get $instances $next end]
set old_net [dict get $instances $next pins SI]
set joined 0
for {set index $start} {$index <= $end} {incr index} {
    set line [lindex $lines $index]
    set position [string first ".SI($old_net" $line]
    if {$position >= 0} {
        set close [string first ")" $line $position]
        set new_net [expr {[string index $bypass_net 0] eq "\\" ? "$bypass_net " : $bypass_net}]
        lset lines $index "[string range $line 0 [expr {$position - 1}]].SI($new_net)[string range $line [expr {$close + 1}] end]"
        incr joined
    }
}
if {$joined != 1} {
    puts stderr "flush_fault: $next/SI found $joined times"
    exit 1
}
puts "flush_fault: chain $fault_chain passes by $first: $next/SI now reads $bypass_net instead of $old_net"

# Write the copy
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "flush_fault: wrote $out_file"
