# bellis_xsch inside a top: what the top applies to the block's timing view

# Times are in ps and loads in fF, the units of the asap7 libraries.
# scripts/check_model.tcl reads this file twice at each corner: once on the
# Liberty model of the block, as the top's only cell, and once on the flat
# netlist of the block with its SPEF, in place of that cell. The top's
# ports carry the block's port names and join the block's pins by wires
# without delay, so that the two differ only by the model.
#
# The integration notes (section Timing models) state what the top applies
# itself: its drivers, loads, derate of cell and wire delays, clock
# uncertainty and port budgets. The rest belongs to the block's model.
#
# Variables that the reading script sets:
#   model_check_parts:   which of drivers, derate, memory_derate and
#                        uncertainty apply; each left out in turn shows its
#                        part of a difference.
#   model_check_arrival: the mean clock arrival (ps) at the block's flops
#                        from the top's clk port; when unset, it is
#                        computed here, which only the flat netlist allows.
#   model_check_driver:  the top's driver at every input; the limits' port
#                        driver BUFx2_ASAP7_75t_R unless set.
foreach name {model_check_parts} {
    if {![info exists $name]} {
        error "bellis_xsch_top_check.sdc: set $name before reading this file"
    }
}

# ---------------------------------------------------------------- clock clk

# Create the clock at the top's port and propagate it
create_clock -name clk -period 1024 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Set the top's uncertainty, the same as the block's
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

# Hold the scan enable at 0, the functional mode
# Case analysis: scan_en is 0 in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# Hold the test mode at 0, the functional mode
# Case analysis: test_mode is 0 in the functional mode.
set_case_analysis 0 [get_ports test_mode]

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
set enq_inputs [get_ports {enq_valid* enq_mc* enq_input* enq_dest* enq_ptr* enq_class*}]
set egr_inputs [get_ports {egr_ready*}]
set gnt_outputs [get_ports {gnt_beat_valid gnt_beat* gnt_valid* gnt_input* gnt_ptr* gnt_last* gnt_drop_valid* gnt_drop_ptr*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set control_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set control_outputs [get_ports {scan_out*}]
foreach {ports budget} [list $enq_inputs 460 $egr_inputs 410 $ahb_inputs 560 $control_inputs 560] {
    set_input_delay -clock clk -max [expr {$budget + $model_check_arrival}] $ports
    set_input_delay -clock clk -min $model_check_arrival $ports
}
foreach {ports budget} [list $gnt_outputs 512 $ahb_outputs 560 $control_outputs 560] {
    set_output_delay -clock clk -max [expr {$budget - $model_check_arrival}] $ports
    set_output_delay -clock clk -min [expr {-$model_check_arrival}] $ports
}
