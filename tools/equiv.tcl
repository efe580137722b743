# Equivalence of the synthesized netlist with the RTL

# Read the arguments
# usage: tclsh tools/equiv.tcl DESIGN_LIST SYNTH_DIR WORK_DIR THREADS
# The checker refuses paths through a link and inputs in its working
# folder: it runs in the real path of WORK_DIR, with its inputs in in/.
if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tools/equiv.tcl DESIGN_LIST SYNTH_DIR WORK_DIR THREADS"
    exit 2
}
lassign $argv design_list synth_dir work_dir threads
source $design_list
set project_dir [pwd]
set work_dir [file normalize $work_dir]
set input_dir $work_dir/in
file delete -force $work_dir
file mkdir $input_dir
puts "equiv: $design_top in $work_dir on $threads threads"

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

# Copy the netlist and the synthesis hints below the working folder
# The hints hold the stages and the clock gates that synthesis inferred.
if {![file isfile $synth_dir/hints/hints.lec]} {
    puts stderr "equiv: synthesis wrote no hints in $synth_dir/hints"
    exit 1
}
file copy $synth_dir/$design_top.v $input_dir/net.v
file copy $synth_dir/hints $input_dir/hints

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
    puts "equiv: the hints need $key: $value"
}

# Write the reference from the RTL
# The memories are cells without a function, compared at their pins.
set reference [list gatesyn ref --top $design_top --threads $threads \
    -o $input_dir/ref.v --findings $input_dir/findings.txt]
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
puts "equiv: writing the reference"
if {[catch {exec {*}$reference >@ stdout 2>@ stderr} message]} {
    puts stderr "equiv: the reference was not written: $message"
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
# test_mode is held at 0, the functional mode: under test_mode the clock
# gates that synthesis infers stand open for scan shift, where the RTL
# holds those registers by multiplexers.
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
puts $job "constants: {test_mode: 0}"
puts $job "hints: \['in/hints'\]"
dict for {key value} $hint_keys {
    puts $job "$key: $value"
}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
close $job

# Run the check in the working folder
# Only exit 0 is a proof; 1 is a difference, 2 no answer.
cd $work_dir
puts "equiv: running the check"
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
    set code 1
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
        set code [lindex $error_code 2]
    }
}
if {$code != 0} {
    puts stderr "equiv: FAIL, the checker ended with exit $code"
    exit 1
}
puts "equiv: PASS, the netlist equals the RTL"
