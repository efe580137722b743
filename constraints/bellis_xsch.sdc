# bellis_xsch timing constraints

# Times are in ps and loads in fF, the units of the asap7 libraries.
# The mode files set sdc_mode and read this file; the environment variable
# SDC_MODE serves otherwise. The functional mode files of the two grades
# (bellis_xsch_func.sdc at 976.5625 MHz, bellis_xsch_1172_func.sdc at
# 1171.875 MHz) also set sdc_func_period; SDC_FUNC_PERIOD serves otherwise,
# and the base grade's 1024 ps where neither is set.
if {![info exists sdc_mode]} {
    if {![info exists ::env(SDC_MODE)]} {
        error "bellis_xsch.sdc: set sdc_mode or SDC_MODE to func or shift"
    }
    set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "bellis_xsch.sdc: SDC_MODE is '$sdc_mode', not func or shift"
}

# Read the mode's figures
if {![info exists sdc_func_period]} {
    if {[info exists ::env(SDC_FUNC_PERIOD)]} {
        set sdc_func_period $::env(SDC_FUNC_PERIOD)
    } else {
        set sdc_func_period 1024
    }
}
if {$sdc_func_period ni {1024 853}} {
    error "bellis_xsch.sdc: the functional period is '$sdc_func_period' ps, not 1024 or 853"
}
if {$sdc_mode eq "func"} {
    set clock_period $sdc_func_period
    set enq_input_delay 460
    set egr_input_delay 410
    set gnt_output_delay 512
    set control_delay 560
    set scan_en_value 0
    set test_mode_value 0
} else {
    set clock_period 10000
    set enq_input_delay 4000
    set egr_input_delay 4000
    set gnt_output_delay 4000
    set control_delay 4000
    set scan_en_value 1
    set test_mode_value 1
}

# ---------------------------------------------------------------- clock clk

# Create the clock
create_clock -name clk -period $clock_period [get_ports clk]

# Set the uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clock after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derate cells and nets by 5 percent
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10 percent
# The kit ships only a typical view of each memory, so its delays carry
# 10 percent in place of a slow and a fast view.
foreach memory {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# ---------------------------------------------------------------- test ports

# Hold the scan enable for the mode
# Case analysis: scan_en is 0 in func (capture and mission) and 1 in shift.
set_case_analysis $scan_en_value [get_ports scan_en]

# Hold the test mode for the mode
# Case analysis: test_mode is 0 in func and 1 in shift; it opens the clock
# gates and holds the memory chip enables low.
set_case_analysis $test_mode_value [get_ports test_mode]

# ---------------------------------------------------------------- port electrical

# Drive every input by a mid-size buffer
# The timing views of the block leave the driver out (sdc_views set): a
# view's arcs would otherwise carry this driver's delay, and the top adds
# its own driver.
if {!([info exists ::sdc_views] && $::sdc_views)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load every output with 4 fF
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port budgets

# Count the budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Time the enqueue interface
set enq_inputs [get_ports {enq_valid* enq_mc* enq_input* enq_dest* enq_ptr* enq_class*}]
set_input_delay {*}$outside -max $enq_input_delay $enq_inputs
set_input_delay {*}$outside -min 0 $enq_inputs

# Time the egress interface
set egr_inputs [get_ports {egr_ready*}]
set_input_delay {*}$outside -max $egr_input_delay $egr_inputs
set_input_delay {*}$outside -min 0 $egr_inputs

# Time the grant interface
set gnt_outputs [get_ports {gnt_beat_valid gnt_beat* gnt_valid* gnt_input* gnt_ptr* gnt_last* gnt_drop_valid* gnt_drop_ptr*}]
set_output_delay {*}$outside -max $gnt_output_delay $gnt_outputs
set_output_delay {*}$outside -min 0 $gnt_outputs

# Time the AHB-Lite interface
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max $control_delay $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max $control_delay $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Time the reset and the test ports
set control_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set control_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max $control_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_delay $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
