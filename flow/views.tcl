# Hand-off views: LEF abstract and a timing model of one corner

# Each corner's model is written in a session of its own: with several
# corners loaded, a fast view can take the slow corner's clock-to-output.
set flow_stage views
source flow/common.tcl
set corner [string toupper [flow_setting VIEW_CORNER]]
if {$corner ni {SS TT FF}} {
    error "flow: VIEW_CORNER is '$corner', not SS, TT or FF"
}

# Read the libraries of the corner, the memories' typical view last
# Each file is the SS file of the same family and date with the corner in
# its name, as the layout stages read them.
set nldm $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        set files [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
        if {[llength $files] != 1} {
            error "flow: expected one $family $vt SS library, found: $files"
        }
        set file [string map [list _SS_nldm_ _${corner}_nldm_] [lindex $files 0]]
        if {![file isfile $file]} {
            error "flow: no $corner library $file"
        }
        read_liberty $file
    }
}
foreach memory $memory_masters {
    read_liberty $nldm/$memory.lib
}

# Read the final layout and its constraints without the input driver
flow_note "reading final at $corner"
read_db $results_dir/final.odb
set ::clock_tree_built 1
set ::sdc_views 1
read_constraints
set_wire_values
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Write the timing model of the corner
set lower [string tolower $corner]
write_timing_model -library_name ${design_top}_$lower -cell_name $design_top $results_dir/${design_top}_$lower.lib
flow_note "wrote $results_dir/${design_top}_$lower.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/$design_top.lef
    flow_note "wrote $results_dir/$design_top.lef"
}
