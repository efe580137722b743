# Design file list from design.json

# Read the arguments
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/design_list.tcl design.json out.tcl"
    exit 2
}
lassign $argv design_json list_tcl
package require json

# Parse the design description
set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel

# Check the keys that synthesis needs
foreach key {top files inc clocks reset} {
    if {![dict exists $design $key]} {
        puts stderr "design_list: $design_json has no key '$key'"
        exit 1
    }
}
if {![llength [dict get $design files]]} {
    puts stderr "design_list: $design_json lists no files"
    exit 1
}
foreach file [dict get $design files] {
    if {![file exists $file]} {
        puts stderr "design_list: $file, named in $design_json, does not exist"
        exit 1
    }
}

# Collect the defines
set defines {}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    set defines [dict get $design defines]
}
set include_dirs [dict get $design inc]
if {$include_dirs eq "null"} {
    set include_dirs {}
}

# Write the list as Tcl
set channel [open $list_tcl w]
puts $channel "# Design file list, written by scripts/design_list.tcl from $design_json"
puts $channel [list set design_top [dict get $design top]]
puts $channel [list set design_files [dict get $design files]]
puts $channel [list set design_include_dirs $include_dirs]
puts $channel [list set design_defines $defines]
close $channel
puts "design_list: [llength [dict get $design files]] files of [dict get $design top] written to $list_tcl"
