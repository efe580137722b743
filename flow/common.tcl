# Layout flow settings and procedures

# Read the flow settings
source flow/config.tcl

# Read a setting: the environment first, then flow/config.tcl
proc flow_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[dict exists $::flow_config $name]} {
        return [dict get $::flow_config $name]
    }
    if {$default eq ""} {
        error "flow: $name is set neither in the environment nor in flow/config.tcl"
    }
    return $default
}

# Report progress with the stage name
proc flow_note {text} {
    puts "flow [clock format [clock seconds] -format %H:%M:%S] $::flow_stage: $text"
}

# Name the kit and the folders
if {![info exists flow_stage]} {
    error "flow: set flow_stage before sourcing flow/common.tcl"
}
set platform_dir [flow_setting PLATFORM_DIR]
set results_dir [flow_setting RESULTS_DIR]
set reports_dir [flow_setting REPORTS_DIR]
set design_top [flow_setting DESIGN_NAME]
set thread_count [flow_setting NUM_CORES]
file mkdir $results_dir $reports_dir
set_thread_count $thread_count

# Name the memories and the threshold flavours
set memory_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}
set flavour_suffixes {L R SL}

# Read the technology, cell and memory views
proc read_views {} {
    global platform_dir memory_masters flavour_suffixes
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach suffix $flavour_suffixes {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    }
    foreach memory $memory_masters {
        read_lef $platform_dir/lef/$memory.lef
    }
}

# Read the timing libraries at SS
# The standard cells come first: they set the units (ps, fF). The memories
# have only a typical view, which the constraints derate by 10 percent.
proc read_timing {} {
    global platform_dir memory_masters
    set nldm $platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            set files [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
            if {[llength $files] != 1} {
                error "flow: expected one $family $vt SS library, found: $files"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach memory $memory_masters {
        read_liberty $nldm/$memory.lib
    }
}

# Read the constraints of the functional mode
proc read_constraints {} {
    read_sdc [flow_setting SDC_FILE]
}

# Set the wire values of the kit
proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# Bar the cells that no step may add
# Flops without a scan twin, latches, falling-edge and asynchronous flops,
# clock gates and the weakest sizes, which crowd pin access.
proc bar_cells {} {
    set_dont_use {DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASR*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}
}

# Bar SLVT, which only timing repair may use
proc bar_repair_cells {} {
    bar_cells
    set_dont_use {*_ASAP7_75t_SL}
}

# Free SLVT for timing repair
proc free_repair_cells {} {
    unset_dont_use {*_ASAP7_75t_SL}
    bar_cells
}

# Open the database of an earlier stage
proc open_stage {name} {
    global results_dir
    flow_note "reading $name"
    read_timing
    read_db $results_dir/$name.odb
    read_constraints
    set_wire_values
    set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER]
    bar_repair_cells
}

# Save the database and a DEF of this stage
proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
    flow_note "saved $results_dir/$name.odb and .def"
}

# Sum the cell area in um2 of the instances that a filter accepts
proc instance_area {filter} {
    set area 0.0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[{*}$filter $inst]} {
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Tell memories, physical cells and logic apart
proc is_memory {inst} {
    expr {[[$inst getMaster] getName] in $::memory_masters}
}
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}}
}

# Name the unit of an instance: its top-level module instance or "top"
proc unit_of {name} {
    return [unit_path $name 1]
}

# Name the module instance path of a cell, down to a depth
# Synthesis writes cell names as the path of their module instances, with
# generate scopes between them (g_group[3].u_group._12_); a depth counts
# the module instances (u_*), and cells of the top level count as "top".
proc unit_path {name depth} {
    set name [string map {\\ ""} $name]
    set parts {}
    set modules 0
    foreach part [lrange [split $name "."] 0 end-1] {
        lappend parts $part
        if {[string match u_* $part]} {
            incr modules
            if {$modules >= $depth} {
                break
            }
        }
    }
    if {$modules == 0} {
        return top
    }
    while {![string match u_* [lindex $parts end]]} {
        set parts [lrange $parts 0 end-1]
    }
    return [join $parts .]
}

# Give the group index of an instance in a group tile, or -1
# Groups are xsch_group instances, g_group[g].u_group in the RTL.
proc group_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {g_group\[([0-9]+)\]\.u_group\.} $name -> group]} {
        return $group
    }
    return -1
}

# Fill the rows: decap cells first, the largest that fits, then fillers
# The placer fills each gap with cells of its neighbours' threshold
# implant, so every flavour is given.
proc fill_rows {} {
    set masters {}
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        foreach flavour {R L SL} {
            set name ${size}_ASAP7_75t_$flavour
            if {[[ord::get_db] findMaster $name] eq "NULL"} {
                error "flow: no fill master $name"
            }
            lappend masters $name
        }
    }
    filler_placement $masters
    global_connect
}

# Repair slew and load on every net, the nets of held ports too
# The constraints hold scan_en and test_mode by case analysis, and the
# timer then computes no slew on their trees, which sign-off still checks
# against the limits: it found 36 inverters of those trees at 331 ps
# against 320 ps at SS. The repair runs with the ports free and holds them
# again after it. The margins keep room for the gap between the flow's
# extraction and sign-off's.
proc repair_limits {} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    free_repair_cells
    repair_design -case_ports -slew_margin [flow_setting SLEW_MARGIN 10] -cap_margin [flow_setting CAP_MARGIN 10]
    bar_repair_cells
    set_case_analysis 0 $held
}

# Tell whether any slew or load limit is broken, held ports' nets too
proc limits_broken {} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set_case_analysis 0 $held
    return [string match *VIOLATED* $report]
}
