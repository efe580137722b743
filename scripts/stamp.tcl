# Content stamp of a build step's inputs

# Read the arguments
# usage: tclsh scripts/stamp.tcl STAMP [-text WORDS] [-list DESIGN_LIST] FILES..
# The stamp holds a SHA-256 of the texts, the file names and their contents;
# it is rewritten only when that changes, so make redoes a step on a change
# of content, not of date. -list adds the files of a design list written by
# scripts/design_list.tcl.
package require sha256
if {[llength $argv] < 1} {
    puts stderr "usage: tclsh scripts/stamp.tcl STAMP [-text WORDS] [-list DESIGN_LIST] FILES.."
    exit 2
}
set stamp [lindex $argv 0]
set token [sha2::SHA256Init]

# Add a file's name and content
proc add_file {name} {
    global token
    if {![file isfile $name]} {
        puts stderr "stamp: input $name does not exist"
        exit 1
    }
    set channel [open $name rb]
    set content [read $channel]
    close $channel
    sha2::SHA256Update $token "file $name [string length $content]\n"
    sha2::SHA256Update $token $content
}

# Hash the inputs in their order
set arguments [lrange $argv 1 end]
for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-text"} {
        incr index
        sha2::SHA256Update $token "text [lindex $arguments $index]\n"
    } elseif {$word eq "-list"} {
        incr index
        set list_file [lindex $arguments $index]
        add_file $list_file
        namespace eval design_list [list source $list_file]
        foreach name $design_list::design_files {
            add_file $name
        }
    } else {
        add_file $word
    }
}
set digest [sha2::Hex [sha2::SHA256Final $token]]

# Write the stamp if its content changed
set old ""
if {[file exists $stamp]} {
    set channel [open $stamp r]
    set old [string trim [read $channel]]
    close $channel
}
if {$old ne $digest} {
    file mkdir [file dirname $stamp]
    set channel [open $stamp w]
    puts $channel $digest
    close $channel
    puts "stamp: $stamp changed"
}
