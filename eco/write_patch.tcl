# Write the change of release 1.2 as a patch
# Compares the patched copy of the sources (make eco-source, then edited in
# place) with the repository's rtl/, model/ and tb/, and writes the unified
# diff with paths a/... and b/... and without dates, which make eco-source
# applies with patch -p1. The first lines of the patch say that this script
# wrote it; patch skips them.
#
#     tclsh eco/write_patch.tcl [COPY] [PATCH]

set copy_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/eco1/src"}]
set patch_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "eco/lead_hold.patch"}]
set folders {rtl model tb}
set work_dir build/eco1/patch

# Lay the two trees side by side as a/ and b/
foreach folder $folders {
    if {![file isdirectory $folder] || ![file isdirectory [file join $copy_dir $folder]]} {
        puts stderr "write_patch: $folder or [file join $copy_dir $folder] is missing"
        exit 1
    }
}
file delete -force $work_dir
file mkdir [file join $work_dir a] [file join $work_dir b]
foreach folder $folders {
    file copy $folder [file join $work_dir a $folder]
    file copy [file join $copy_dir $folder] [file join $work_dir b $folder]
}

# Compare them; diff exits 1 when the trees differ and 2 on trouble
set here [pwd]
cd $work_dir
set failed [catch {exec diff -ru a b} text options]
cd $here
if {$failed} {
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 1} {
        puts stderr "write_patch: diff failed: $text"
        exit 1
    }
    # exec appends "child process exited abnormally" to the output
    regsub {\nchild process exited abnormally$} $text {} text
} else {
    puts stderr "write_patch: the copy equals the sources; there is no change to write"
    exit 1
}

# Drop the dates; a file that only one tree holds stops the script
set lines {}
foreach line [split $text "\n"] {
    if {[string match "Only in *" $line] || [string match "Binary files *" $line]} {
        puts stderr "write_patch: $line"
        exit 1
    }
    if {[regexp {^(---|\+\+\+) (\S+)\t} $line -> mark path]} {
        set line "$mark $path"
    }
    lappend lines $line
}

# Write the patch with its header
set channel [open $patch_file w]
puts $channel "Change of release 1.2 (CTRL bit 2, LEAD_HOLD) to rtl/, model/ and tb/."
puts $channel "Written by eco/write_patch.tcl from the patched copy in $copy_dir; make eco-source applies it."
puts $channel ""
puts -nonewline $channel [join $lines "\n"]
if {[lindex $lines end] ne ""} {
    puts $channel ""
}
close $channel
set files [llength [lsearch -all $lines "diff -ru *"]]
puts "write_patch: $patch_file written, $files files changed"
