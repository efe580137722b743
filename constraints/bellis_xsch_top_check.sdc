# bellis_xsch inside a top: what the top applies to the block's timing view

# Times are in ps and loads in fF, the units of the asap7 libraries.
# scripts/check_model.tcl reads this file twice for each mode, period and
# corner: once on the Liberty model of the block for the mode, as the top's
# only cell, and once on the flat netlist of the block with its SPEF, in
# place of that cell. The top's ports carry the block's port names and join
# the block's pins by wires without delay, so that the two differ only by
# the model. flow/views_pins.tcl reads it too, on the model as written, to
# bring the model to the flat netlist's port margins.
#
# The integration notes (section Timing models) state what the top applies
# itself: its drivers, loads, derate of cell and wire delays, clock
# uncertainty and port budgets. The rest belongs to the block's model.
#
# Variables that the reading script sets:
#   model_check_mode:    func, the functional mode (scan_en and test_mode
#                        held at 0), or shift, the scan shift mode (both
#                        held at 1), as the block's own constraints have
#                        them (constraints/bellis_xsch.sdc).
#   model_check_period:  the clock period in ps: 853 (1171.875 MHz) or 1024
#                        (976.5625 MHz) in func, the two grades; 10000 in
#                        shift, which is the same at both grades.
#   model_check_parts:   which of drivers, derate, memory_derate and
#                        uncertainty apply; each left out in turn shows its
#                        part of a difference.
#   model_check_arrival: the mean clock arrival (ps) at the block's flops
#                        from the top's clk port; when unset, it is
#                        computed here, which only the flat netlist allows.
#   model_check_driver:  the top's driver at every input; the limits' port
#                        driver BUFx2_ASAP7_75t_R unless set.
foreach name {model_check_mode model_check_period model_check_parts} {
    if {![info exists $name]} {
        error "bellis_xsch_top_check.sdc: set $name before reading this file"
    }
}

# Name the mode's figures: periods, held value of the test ports, budgets
# The budgets are the block's (constraints/bellis_xsch.sdc): in func those
# of each interface, in shift 4000 ps at every port.
switch -- $model_check_mode {
    func {
        set model_check_periods {853 1024}
        set model_check_held 0
        set model_check_input_budgets {enq 460 egr 410 ahb 560 control 560}
        set model_check_output_budgets {gnt 512 ahb 560 control 560}
    }
    shift {
        set model_check_periods {10000}
        set model_check_held 1
        set model_check_input_budgets {enq 4000 egr 4000 ahb 4000 control 4000}
        set model_check_output_budgets {gnt 4000 ahb 4000 control 4000}
    }
    default {
        error "bellis_xsch_top_check.sdc: model_check_mode is '$model_check_mode', not func or shift"
    }
}
if {![string is double -strict $model_check_period] || [lsearch -exact -real $model_check_periods $model_check_period] < 0} {
    error "bellis_xsch_top_check.sdc: the period of the $model_check_mode mode is '$model_check_period' ps, not [join $model_check_periods { or }]"
}

# ---------------------------------------------------------------- clock clk

# Create the clock at the top's port and propagate it
create_clock -name clk -period $model_check_period [get_ports clk]
set_propagated_clock [get_clocks clk]

# Set the top's uncertainty, the same as the block's in both modes
if {"uncertainty" in $model_check_parts} {
    set_clock_uncertainty -setup 30 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
}

# ---------------------------------------------------------------- derates

# Derate cells and nets by 5 percent: on the model, its delay arcs
if {"derate" in $model_check_parts} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# Derate the memories by 10 percent, where they are cells of the top
# The flat netlist holds them; the model holds none.
if {"memory_derate" in $model_check_parts} {
    foreach memory {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
        set cells [get_lib_cells -quiet */$memory]
        if {[llength $cells]} {
            set_timing_derate -early 0.90 -cell_delay $cells
            set_timing_derate -late 1.10 -cell_delay $cells
        }
    }
}

# ---------------------------------------------------------------- test ports

# Hold the scan enable for the mode
# Case analysis: scan_en is 0 in func and 1 in shift.
set_case_analysis $model_check_held [get_ports scan_en]

# Hold the test mode for the mode
# Case analysis: test_mode is 0 in func and 1 in shift.
set_case_analysis $model_check_held [get_ports test_mode]

# ---------------------------------------------------------------- port electrical

# Drive every input, the clock too, by the top's buffer
if {![info exists model_check_driver]} {
    set model_check_driver BUFx2_ASAP7_75t_R
}
if {"drivers" in $model_check_parts} {
    set_driving_cell -lib_cell $model_check_driver -pin Y [all_inputs]
}

# Load every output with 4 fF
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port budgets

# Find the mean clock arrival at the block's flops
if {![info exists model_check_arrival]} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set model_check_arrival [mean_clock_arrival clk]
}

# Time the ports with the block's budgets, counted from that arrival
# An input budget is the time after the mean arrival at which the data
# arrives; an output budget the time before the next mean arrival at which
# it must be valid. Minimum delays are 0 from the same arrival.
set model_check_input_ports [dict create \
    enq [get_ports {enq_valid* enq_mc* enq_input* enq_dest* enq_ptr* enq_class*}] \
    egr [get_ports {egr_ready*}] \
    ahb [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] \
    control [get_ports {rst_n scan_en test_mode scan_in*}]]
set model_check_output_ports [dict create \
    gnt [get_ports {gnt_beat_valid gnt_beat* gnt_valid* gnt_input* gnt_ptr* gnt_last* gnt_drop_valid* gnt_drop_ptr*}] \
    ahb [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}] \
    control [get_ports {scan_out*}]]
dict for {interface budget} $model_check_input_budgets {
    set ports [dict get $model_check_input_ports $interface]
    set_input_delay -clock clk -max [expr {$budget + $model_check_arrival}] $ports
    set_input_delay -clock clk -min $model_check_arrival $ports
}
dict for {interface budget} $model_check_output_budgets {
    set ports [dict get $model_check_output_ports $interface]
    set_output_delay -clock clk -max [expr {$budget - $model_check_arrival}] $ports
    set_output_delay -clock clk -min [expr {-$model_check_arrival}] $ports
}
