# Simulation file list from design.json

# Read the arguments
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/sim_list.tcl design.json out.f"
    exit 2
}
lassign $argv design_json list_file
package require json

# Parse the design description
set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel

# Collect the RTL, the memory models and the bench
set files [dict get $design files]
lappend files {*}[lsort [glob tb/macros/*.sv]]
lappend files {*}[dict get $design bench files]
foreach file $files {
    if {![file exists $file]} {
        puts stderr "sim_list: $file does not exist"
        exit 1
    }
}

# Write one file a line
file mkdir [file dirname $list_file]
set channel [open $list_file w]
puts $channel [join $files "\n"]
close $channel
puts "sim_list: [llength $files] files of [dict get $design bench top] written to $list_file"
