# Synthesis of bellis_xsch

# Read the arguments: design list, output folder, threads
if {[llength $argv] != 3} {
    error "usage: gatesyn tools/synth.tcl DESIGN_LIST.tcl OUT_DIR THREADS"
}
lassign $argv design_list out_dir threads
source $design_list
file mkdir $out_dir
set_thread_count $threads
puts "synth: $design_top from [llength $design_files] files into $out_dir on $threads threads"

# Locate the kit
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set lef_dir $platform/lef

# Read the standard cells at SS, LVT first
# The first library sets the units (ps, fF). SLVT is read only to be
# barred: threshold swaps to SLVT are left to timing repair in layout.
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        set files [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
        if {[llength $files] != 1} {
            error "synth: expected one $family $vt SS library, found: $files"
        }
        read_liberty $files
    }
}

# Read the memories last
set memories {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}
foreach memory $memories {
    read_liberty $nldm/$memory.lib
}

# Read the layout views for wire estimates
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $lef_dir/$memory.lef
}

# Bar cells that layout or scan cannot take
# SLVT: only timing repair may use it.
# DFFHQx4: its Q output has no scan twin; DFFHQN flops become SDFH later.
# SDF*, ICG*, latches, falling-edge and asynchronous flops: none is inferred;
# the clock gates that the RTL instantiates stay.
# *xp* and *x1p*: the weakest sizes crowd pin access on asap7.
set_dont_use {
    *_ASAP7_75t_SL
    DFFHQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DFFL*_ASAP7_75t_*
    DFFASR*_ASAP7_75t_*
    DHL*_ASAP7_75t_*
    DLL*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
}

# Tie constants to tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL, in its polarity
# Sign-off pairs registers by name with the RTL, and scan needs each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs rst_n

# Group the cells by module for reports, optimising across borders
set_keep_hierarchy -all -across

# Name the sources
set read_options [list -top $design_top]
foreach dir $design_include_dirs {
    lappend read_options -include $dir
}
foreach define $design_defines {
    lappend read_options -define $define
}
read_rtl {*}$read_options {*}$design_files

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/bellis_xsch_func.sdc

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Synthesize with stages for the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and the reports
write_netlist -flat -paths $out_dir/$design_top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
puts "synth: netlist $out_dir/$design_top.v"
