# Equivalence of the layout netlist with the synthesized netlist

# Read the arguments
# usage: tclsh tools/equiv_final.tcl DESIGN_JSON SYNTH_NETLIST LAYOUT_NETLIST WORK_DIR THREADS equal
#        tclsh tools/equiv_final.tcl DESIGN_JSON SYNTH_NETLIST LAYOUT_NETLIST WORK_DIR THREADS different REGISTERS
# With 'equal' the script passes only when every job proves the netlists
# equal; with 'different' only when every job ends with a decided
# difference (exit 1, NOT-EQUIVALENT) that names each register listed in
# REGISTERS, as it must for a damaged layout netlist. Any other end of any
# job fails. The checker refuses paths through a link and inputs in its
# working folder: it runs in the real path of WORK_DIR, with its inputs in
# in/.
set usage "usage: tclsh tools/equiv_final.tcl DESIGN_JSON SYNTH_NETLIST LAYOUT_NETLIST WORK_DIR THREADS equal|different ?REGISTERS?"
lassign $argv design_json synth_netlist layout_netlist work_dir threads expect registers_file
if {!(([llength $argv] == 6 && $expect eq "equal") || ([llength $argv] == 7 && $expect eq "different"))} {
    puts stderr $usage
    exit 2
}
package require json

# Read the procedures that read the libraries' cells and drop unread cells
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts netlist_drop.tcl]

set work_dir [file normalize $work_dir]
set input_dir $work_dir/in
set inputs [list $design_json $synth_netlist $layout_netlist]
if {$expect eq "different"} {
    lappend inputs $registers_file
}
foreach file $inputs {
    if {![file isfile $file]} {
        puts stderr "equiv-final: FAIL, no file $file"
        exit 1
    }
}

# Read the damaged registers
set registers {}
if {$expect eq "different"} {
    set channel [open $registers_file r]
    set registers [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
    close $channel
    if {![llength $registers]} {
        puts stderr "equiv-final: FAIL, $registers_file lists no register"
        exit 1
    }
}
set start [clock seconds]

# Read the top and its clocks from the design description
set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel
set design_top [dict get $design top]
set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]
puts "equiv-final: $design_top, clocks $clocks, in $work_dir on $threads threads"
puts "equiv-final: golden $synth_netlist"
puts "equiv-final: candidate $layout_netlist"

# Name the scan ports and pins
# The functional mode holds scan_en and test_mode at 0. The scan outputs
# differ by design (tied low in the RTL, chain ends in the layout) and go
# from both sides. SE and SI are the scan enable and scan input pins of the
# kit's scan flops: under SE at 0 the flop stores D and reads nothing on SI.
set scan_outputs {scan_out}
set mode_constants {scan_en 0 test_mode 0}
set scan_enable_pin SE
set scan_input_pin SI

# Name the prefix of the spare cells
# The layout adds groups of spare cells (flow/spares.tcl) that the
# synthesized netlist lacks: tie cells and gates and flops whose inputs are
# all on the tie nets and whose outputs are open. The copy of the layout
# netlist loses every cell whose outputs drive nothing that is kept, found
# by connectivity alone; the prefix only names the cells that must all go,
# so that a spare joined to the logic fails the run instead of being
# dropped. It is the plan's prefix, the one that scripts/check_spares.tcl
# holds the final layout to.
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
if {![llength $scan_cells]} {
    puts stderr "equiv-final: FAIL, the libraries have no scan flop with pins $scan_enable_pin and $scan_input_pin"
    exit 1
}
puts "equiv-final: [llength $scan_cells] scan flops in the libraries ([join [lrange $scan_cells 0 3] {, }] ...)"

# Read a file
proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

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

# Tie the scan input of every scan flop low
# The instances are found by their master; each must have the scan input
# pin once. Returns the text and the number of flops tied.
proc tie_scan_inputs {text scan_cells pin} {
    set pieces {}
    set tied 0
    set position 0
    set pattern {\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
    foreach {match master_range name_range} [regexp -all -indices -inline $pattern $text] {
        set master [string range $text {*}$master_range]
        if {$master ni $scan_cells} {
            continue
        }
        set close [string first ";" $text [lindex $match 1]]
        if {$close < 0} {
            error "the statement of [string range $text {*}$name_range] has no end"
        }
        set statement [string range $text [lindex $match 0] $close]
        if {[regsub -all -- "\\.${pin}\\(\[^()\]*\\)" $statement ".${pin}(1'b0)" statement] != 1} {
            error "[string range $text {*}$name_range] ($master) has pin $pin other than once"
        }
        lappend pieces [string range $text $position [expr {[lindex $match 0] - 1}]] $statement
        set position [expr {$close + 1}]
        incr tied
    }
    lappend pieces [string range $text $position end]
    return [list [join $pieces ""] $tied]
}

# Write a file
proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Copy the netlists below the working folder
# golden.v and candidate.v lose the scan outputs; candidate.v first loses
# the cells whose outputs drive nothing kept (the spare cells), while the
# scan outputs are still ports, so that the chain ends' drivers stay.
# candidate_tied.v is candidate.v with the scan input of every scan flop
# tied low, for the job under the control rule.
file delete -force $work_dir
file mkdir $input_dir
set dropped 0
foreach {source target} [list $synth_netlist golden.v $layout_netlist candidate.v] {
    set text [read_text $source]
    if {$target eq "candidate.v"} {
        if {[catch {drop_unread_cells $text $pin_directions $spare_prefix} result]} {
            puts stderr "equiv-final: FAIL, $target: $result"
            exit 1
        }
        lassign $result text dropped spares wires others
        unset result
        puts "equiv-final: $target: $dropped cells dropped whose outputs drive nothing kept, $spares with the prefix $spare_prefix and [llength $others] without[expr {[llength $others] ? " ([join [lrange $others 0 4] {, }][expr {[llength $others] > 5 ? " ..." : ""}])" : ""}], and $wires wires left unused"
    }
    if {[catch {without_outputs $text $source $design_top $scan_outputs} text]} {
        puts stderr "equiv-final: FAIL, $text"
        exit 1
    }
    write_text $input_dir/$target $text
    puts "equiv-final: $target copied without $scan_outputs"
}
# The text read last is the candidate's
if {[catch {tie_scan_inputs $text $scan_cells $scan_input_pin} result]} {
    puts stderr "equiv-final: FAIL, $result"
    exit 1
}
lassign $result text tied
unset result
if {$tied == 0} {
    puts stderr "equiv-final: FAIL, $layout_netlist has no scan flop"
    exit 1
}
write_text $input_dir/candidate_tied.v $text
unset text
puts "equiv-final: candidate_tied.v: pin $scan_input_pin of $tied scan flops tied low, on candidate.v without its $dropped dropped cells"

# Write one job
# Both netlists are cells of the libraries, so the golden is read as
# cells, not as word-level logic.
proc write_job {file name candidate settings} {
    global design_top libraries clocks mode_constants threads
    set channel [open $file w]
    puts $channel "input_paths: \['in/golden.v', 'in/$candidate'\]"
    puts $channel "verilog_design1_top: '$design_top'"
    puts $channel "verilog_design2_top: '$design_top'"
    puts $channel "liberty_files: \[[join [lmap library $libraries { format "'%s'" $library }] ", "]\]"
    puts $channel "clock: \[[join [lmap clock $clocks { format "'%s'" $clock }] ", "]\]"
    puts $channel "constants: {[join [lmap {port value} $mode_constants { format "%s: %s" $port $value }] ", "]}"
    dict for {key value} $settings {
        puts $channel "$key: $value"
    }
    puts $channel "report_json: '$name.json'"
    puts $channel "log_file: '$name.log'"
    puts $channel "threads: $threads"
    puts $channel "budget_wall_s: 1200"
    puts $channel "budget_rss_gb: 9"
    close $channel
}

# Write the two jobs
# Both give the checker the pairing: every register and clock gate pairs
# with the one of the same name (registers: paired), holding the same value
# (polarity: same), from the first clock edge. The layout swaps each
# DFFHQN flop for the SDFH flop of the same size under the same name; both
# drive QN, the complement of what they store, and with SE at 0 the SDFH
# stores D as the DFFHQN does, so no register holds the complement of its
# namesake. Under this pairing a difference at a register's data pin is a
# decided difference.
# paired: the layout netlist as it is, with the control rule off. Under the
# rule the checker takes each scan input, which reads another flop's
# output, for a reader that the golden lacks and gives no answer.
# guarded: the same pairing under the control rule, a best-effort guard
# against glitches on clocks, clears and crossings that the golden lacks,
# on the copy with the scan inputs tied low, which nothing reads while
# scan_en is held at 0.
set jobs {
    paired {candidate candidate.v settings {registers paired polarity same control_rule off}}
    guarded {candidate candidate_tied.v settings {registers paired polarity same control_rule on}}
}
dict for {name job} $jobs {
    write_job $work_dir/$name.yaml $name [dict get $job candidate] [dict get $job settings]
}

# Read a report of the checker
# Returns verdict, claim, differences found, stores, wall seconds, peak
# memory in MB, the list of differences, the reason codes and the kind of
# difference; a missing or unreadable report gives nothing.
proc read_report {file} {
    if {![file isfile $file]} {
        return {}
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        return {}
    }
    foreach path {verdict claim {comparison differences_found} {counted stores} {resources wall_s} {resources peak_rss_mb}} {
        if {![dict exists $report {*}$path]} {
            return {}
        }
    }
    set reasons {}
    if {[dict exists $report reasons]} {
        foreach reason [dict get $report reasons] {
            if {[dict exists $reason code]} {
                lappend reasons [dict get $reason code]
            }
        }
    }
    set kind [expr {[dict exists $report comparison difference_kind] ? [dict get $report comparison difference_kind] : ""}]
    return [list [dict get $report verdict] [dict get $report claim] \
        [dict get $report comparison differences_found] [dict get $report counted stores] \
        [dict get $report resources wall_s] [dict get $report resources peak_rss_mb] \
        [expr {[dict exists $report comparison differences] ? [dict get $report comparison differences] : {}}] \
        $reasons $kind]
}

# Run each job in the working folder
# Exit 0 is a proof, 1 a difference; any other exit, a crash or a run past
# the outer limit (the checker's budget and five minutes) is no answer.
cd $work_dir
set results [dict create]
dict for {name job} $jobs {
    puts "equiv-final: running job $name on [dict get $job candidate]"
    set command [list timeout --kill-after=60 1500 eqcheck --config $name.yaml]
    set status [catch {exec {*}$command >@ stdout 2>@ stderr} message options]
    set code 0
    if {$status} {
        set code unknown
        set error_code [dict get $options -errorcode]
        if {[lindex $error_code 0] eq "CHILDSTATUS"} {
            set code [lindex $error_code 2]
        }
    }
    set report [read_report $work_dir/$name.json]
    if {![llength $report]} {
        puts "equiv-final: job $name: exit $code, no readable report"
        dict set results $name [list $code {} {} {} {} 0]
        continue
    }
    lassign $report verdict claim differences stores wall memory difference_list reasons kind
    puts "equiv-final: job $name: exit $code, $verdict, $differences differences[expr {$kind ne {} ? " ($kind)" : {}}], stores $stores, [format %.0f $wall] s, [format %.0f $memory] MB"
    if {[llength $reasons]} {
        puts "equiv-final: job $name reasons: [join $reasons {, }]"
    }
    puts "equiv-final: job $name claims: $claim"
    set points {}
    foreach difference $difference_list {
        set golden_point [expr {[dict exists $difference golden] ? [dict get $difference golden] : "?"}]
        set candidate_point [expr {[dict exists $difference candidate] ? [dict get $difference candidate] : "?"}]
        set frames [expr {[dict exists $difference frames] ? [dict get $difference frames] : "?"}]
        puts "equiv-final: job $name difference: golden $golden_point, candidate $candidate_point, after $frames frames"
        lappend points $golden_point $candidate_point
    }
    dict set results $name [list $code $verdict $points $reasons $kind $differences]
}
set elapsed [expr {[clock seconds] - $start}]

# Judge the jobs against what was expected
# An undamaged netlist must give every job a proof (exit 0, EQUIVALENT).
# A damaged netlist must give every job a decided difference: exit 1, the
# verdict NOT-EQUIVALENT and at least one difference. Any other end, an
# inconclusive one of whatever reason above all, fails the damaged run.
set passed 1
dict for {name result} $results {
    lassign $result code verdict points reasons kind differences
    if {$expect eq "equal" && !($code eq "0" && $verdict eq "EQUIVALENT")} {
        puts "equiv-final: job $name proved nothing (exit $code, verdict '$verdict')"
        set passed 0
    }
    if {$expect eq "different"} {
        if {$code eq "1" && $verdict eq "NOT-EQUIVALENT" && $differences > 0} {
            puts "equiv-final: job $name decided a difference (exit $code, verdict '$verdict', kind '$kind')"
        } else {
            puts "equiv-final: job $name decided no difference (exit $code, verdict '$verdict'[expr {[llength $reasons] ? ", [join $reasons {, }]" : {}}])"
            set passed 0
        }
    }
}

# Find each damaged register among each job's differences
# Each job compares each register's data pin with that of its namesake, so
# a fault before a register shows there by name.
if {$expect eq "different"} {
    dict for {name result} $results {
        set points [lindex $result 2]
        foreach register $registers {
            if {"$register:data" in $points} {
                puts "equiv-final: job $name names the damaged register $register"
            } else {
                puts "equiv-final: job $name does not name the damaged register $register"
                set passed 0
            }
        }
    }
}
if {!$passed} {
    puts stderr "equiv-final: FAIL after $elapsed s, expected the netlists $expect"
    exit 1
}
if {$expect eq "equal"} {
    puts "equiv-final: PASS after $elapsed s, the layout netlist equals the synthesized netlist in the functional mode"
} else {
    puts "equiv-final: PASS after $elapsed s, every job decides that the damaged netlist differs and names the damaged registers"
}
