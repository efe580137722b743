# Equivalence of the placed netlist with the RTL

# Read the arguments
# usage: tclsh tools/equiv_place.tcl DESIGN_LIST SYNTH_DIR NETLIST WORK_DIR THREADS equal
#        tclsh tools/equiv_place.tcl DESIGN_LIST SYNTH_DIR NETLIST WORK_DIR THREADS different
# NETLIST is the last netlist of the placement flow: scan flops swapped and
# stitched, spare cells added, placement repair done, written without
# physical-only cells. The copy that the checker reads loses the cells
# whose outputs drive nothing kept (the spare cells, which the RTL lacks).
# The proof covers the functional mode: scan_en and test_mode held at 0,
# and the scan outputs off both sides (the RTL ties them low, the layout
# ends the chains there). With 'equal' the script passes only on a proof;
# with 'different' only when the checker finds a difference, as it must for
# a damaged netlist. The checker refuses paths through a link and inputs in
# its working folder: it runs in the real path of WORK_DIR, inputs in in/.
set usage "usage: tclsh tools/equiv_place.tcl DESIGN_LIST SYNTH_DIR NETLIST WORK_DIR THREADS equal|different"
if {[llength $argv] != 6 || [lindex $argv 5] ni {equal different}} {
    puts stderr $usage
    exit 2
}
lassign $argv design_list synth_dir netlist work_dir threads expect
foreach file [list $design_list $netlist $synth_dir/hints/hints.lec] {
    if {![file isfile $file]} {
        puts stderr "equiv-place: FAIL, no file $file"
        exit 1
    }
}
source $design_list
set project_dir [pwd]

# Read the procedures that read the libraries' cells and drop unread cells
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts netlist_drop.tcl]

set work_dir [file normalize $work_dir]
set input_dir $work_dir/in
file delete -force $work_dir
file mkdir $input_dir
set start [clock seconds]
puts "equiv-place: $netlist against the RTL of $design_top in $work_dir on $threads threads"

# Name the scan ports and pins
# SE and SI are the scan enable and scan input pins of the kit's scan
# flops, by which the libraries' scan flops are found.
set scan_outputs {scan_out}
set mode_constants {scan_en 0 test_mode 0}
set scan_enable_pin SE
set scan_input_pin SI

# Name the prefix of the spare cells
# The layout adds groups of spare cells (flow/spares.tcl) that the RTL
# lacks: tie cells and gates and flops whose inputs are all on the tie nets
# and whose outputs are open. The copy of the netlist loses every cell
# whose outputs drive nothing that is kept, found by connectivity alone;
# the prefix only names the cells that must all go, so that a spare joined
# to the logic fails the run instead of being dropped. It is the plan's
# prefix, the one that scripts/check_spares.tcl holds the final layout to.
set spare_prefix spare_

# List the libraries at SS, the memories last
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach memory {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    lappend libraries $nldm/$memory.lib
}

# Read the cells of the libraries: the scan flops and the pin directions
lassign [read_library_cells $libraries $scan_enable_pin $scan_input_pin] scan_cells pin_directions
puts "equiv-place: pin directions of [dict size $pin_directions] cells read from the libraries, [llength $scan_cells] of them scan flops"

# Take some outputs out of a netlist's text
# Each output leaves the port list and becomes a wire of the same width, so
# its drivers stay and nothing outside reads them.
proc without_outputs {text source top ports} {
    if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
        error "$source has no module $top"
    }
    lassign $header first last
    set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
    foreach port $ports {
        if {$port ni $names} {
            error "$source lists no port $port"
        }
        set names [lsearch -all -inline -exact -not $names $port]
        set pattern "(\\n\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;"
        if {[regsub -all -- $pattern $text "\\1wire\\2 $port;" text] != 1} {
            error "$source declares output $port other than once"
        }
    }
    return [string replace $text $first $last [join $names ", "]]
}

# Copy the netlist without the spare cells and the scan outputs, and the
# synthesis hints
# The copy first loses the cells whose outputs drive nothing kept (the
# spare cells), while the scan outputs are still ports, so that the chain
# ends' drivers stay. The hints hold the stages and the clock gates that
# synthesis inferred.
set channel [open $netlist r]
set text [read $channel]
close $channel
set source [file tail $netlist]
if {[catch {drop_unread_cells $text $pin_directions $spare_prefix} result]} {
    puts stderr "equiv-place: FAIL, $source: $result"
    exit 1
}
lassign $result text dropped spares wires others
unset result
puts "equiv-place: $source: $dropped cells dropped whose outputs drive nothing kept, $spares with the prefix $spare_prefix and [llength $others] without[expr {[llength $others] ? " ([join [lrange $others 0 4] {, }][expr {[llength $others] > 5 ? " ..." : ""}])" : ""}], and $wires wires left unused"
if {[catch {without_outputs $text $netlist $design_top $scan_outputs} text]} {
    puts stderr "equiv-place: FAIL, $text"
    exit 1
}
set channel [open $input_dir/net.v w]
puts -nonewline $channel $text
close $channel
unset text
file copy $synth_dir/hints $input_dir/hints
puts "equiv-place: netlist copied without $scan_outputs"

# Read the keys that the hints ask of the job
# The hints begin with lines '# the job needs KEY: VALUE'.
set hint_keys [dict create]
set channel [open $input_dir/hints/hints.lec r]
while {[gets $channel line] >= 0} {
    if {[regexp {^# the job needs (\w+): (\S+)$} $line -> key value]} {
        dict set hint_keys $key $value
    } elseif {![string match "#*" $line]} {
        break
    }
}
close $channel
dict for {key value} $hint_keys {
    puts "equiv-place: the hints need $key: $value"
}

# Write the reference from the RTL without the scan outputs
# The memories are cells without a function, compared at their pins.
set reference [list gatesyn ref --top $design_top --threads $threads \
    -o $input_dir/ref.v --findings $input_dir/findings.txt]
foreach port $scan_outputs {
    lappend reference --remove-port $port
}
foreach library $libraries {
    lappend reference --lib $library
}
foreach dir $design_include_dirs {
    lappend reference -I [file join $project_dir $dir]
}
foreach define $design_defines {
    lappend reference -D $define
}
foreach file $design_files {
    lappend reference [file join $project_dir $file]
}
puts "equiv-place: writing the reference"
if {[catch {exec {*}$reference >@ stdout 2>@ stderr} message]} {
    puts stderr "equiv-place: FAIL, the reference was not written: $message"
    exit 1
}

# Read the findings that change the job
# An x, an undriven net or a full_case lets the reference leave values
# open; the job then lets an x of the reference take any value.
set dont_care 0
set channel [open $input_dir/findings.txt r]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set dont_care 1
    }
}
close $channel

# Write the job
set library_list [join [lmap library $libraries { format "'%s'" $library }] ", "]
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: \[$library_list\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$dont_care ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {[join [lmap {port value} $mode_constants { format "%s: %s" $port $value }] ", "]}"
puts $job "hints: \['in/hints'\]"
dict for {key value} $hint_keys {
    puts $job "$key: $value"
}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1200"
close $job

# Run the check in the working folder
# Exit 0 is a proof, 1 a difference; any other exit, a crash or a run past
# the outer limit (the checker's budget and five minutes) is no answer.
cd $work_dir
puts "equiv-place: running the check"
set status [catch {exec timeout --kill-after=60 1500 eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
    set code unknown
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
        set code [lindex $error_code 2]
    }
}
set verdict ""
if {[file isfile report.json] && ![catch {
    package require json
    set channel [open report.json r]
    set report [json::json2dict [read $channel]]
    close $channel
    set verdict [dict get $report verdict]
}]} {
    puts "equiv-place: exit $code, verdict $verdict"
} else {
    puts "equiv-place: exit $code, no readable report"
}
set elapsed [expr {[clock seconds] - $start}]
if {$expect eq "equal"} {
    if {$code ne "0" || $verdict ne "EQUIVALENT"} {
        puts stderr "equiv-place: FAIL after $elapsed s, no proof (exit $code, verdict '$verdict')"
        exit 1
    }
    puts "equiv-place: PASS after $elapsed s, the placed netlist equals the RTL in the functional mode"
} else {
    if {$code ne "1" || $verdict in {EQUIVALENT {}}} {
        puts stderr "equiv-place: FAIL after $elapsed s, the damaged netlist was not found different (exit $code, verdict '$verdict')"
        exit 1
    }
    puts "equiv-place: PASS after $elapsed s, the checker finds the damaged netlist different"
}
