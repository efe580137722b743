# Port timing of the block inside a top, by its Liberty model or flat

# Read the inputs
# MODEL_SIDE: 'flat' times the hand-off netlist with the corner's SPEF as
# the top; 'model' times a top whose only cell is the block's Liberty
# model of the mode (MODEL_LIB, bellis_xsch_<mode>_<corner>.lib of the
# views unless given) and LEF abstract. MODEL_CORNER: SS, TT or FF.
# MODEL_MODE: func or shift, the mode of the top's constraints and of the
# model. MODEL_PERIOD: the top's clock period in ps (853 or 1024 in func,
# 10000 in shift). VIEWS_DIR: the hand-off views. MODEL_PARTS: which parts
# of the top's constraints apply (constraints/bellis_xsch_top_check.sdc).
# MODEL_ARRIVAL: the mean clock arrival that the flat side found, which the
# model side needs. MODEL_DRIVER: the top's driver at every input, the
# limits' port driver unless given. MODEL_OUT: the file of figures to
# write. Each side, mode, period and corner runs in a session of its own.
# The figures file holds 'mode MODE period PS', 'arrival PS', 'port NAME
# DIRECTION SETUP HOLD' (worst slack in ps, four decimals, of the paths
# through the port, 'none' where no path is timed) and, on the flat side,
# 'clock KIND COUNT LEAST LARGEST MEAN' for the clock pins of the port
# registers and of all flops.
set flow_stage model_check
source flow/common.tcl
source flow/corners.tcl
source flow/views_common.tcl
set side [flow_setting MODEL_SIDE]
set corner [string toupper [flow_setting MODEL_CORNER]]
set mode [flow_setting MODEL_MODE]
set period [flow_setting MODEL_PERIOD]
set views_dir [flow_setting VIEWS_DIR]
set parts [flow_setting MODEL_PARTS "drivers derate memory_derate uncertainty"]
set out [flow_setting MODEL_OUT]
if {$side ni {flat model}} {
    error "model_check: MODEL_SIDE is '$side', not flat or model"
}
if {$corner ni {SS TT FF}} {
    error "model_check: MODEL_CORNER is '$corner', not SS, TT or FF"
}
if {$mode ni {func shift}} {
    error "model_check: MODEL_MODE is '$mode', not func or shift"
}
foreach part $parts {
    if {$part ni {drivers derate memory_derate uncertainty}} {
        error "model_check: MODEL_PARTS names '$part', not one of drivers, derate, memory_derate, uncertainty"
    }
}
set lower [string tolower $corner]

# ---------------------------------------------------------------- the design

set netlist $views_dir/$design_top.v
read_views
read_corner_libraries $corner
if {$side eq "flat"} {
    # Read the hand-off netlist and the corner's SPEF
    read_verilog $netlist
    link_design $design_top
    read_spef $views_dir/${design_top}_$lower.spef
    flow_note "flat netlist $netlist with ${design_top}_$lower.spef at $corner"
} else {
    # Write a top whose only cell is the block, joined port to port
    set model_lib [flow_setting MODEL_LIB $views_dir/${design_top}_${mode}_$lower.lib]
    set arrival [flow_setting MODEL_ARRIVAL]
    set channel [open $model_lib r]
    set head [read $channel 4096]
    close $channel
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library] || $library ne "${design_top}_${mode}_$lower"} {
        error "model_check: $model_lib is not the library ${design_top}_${mode}_$lower of the $mode mode at $corner"
    }
    read_lef $views_dir/$design_top.lef
    read_liberty -corner $lower $model_lib
    set wrapper [file rootname $out].v
    set top [write_block_top $netlist $design_top $wrapper]
    read_verilog $wrapper
    link_design $top
    set model_check_arrival $arrival
    flow_note "model $model_lib in $wrapper at $corner"
}

# Read the top's constraints of the mode at the period
set model_check_mode $mode
set model_check_period $period
set model_check_parts $parts
set model_check_driver [flow_setting MODEL_DRIVER BUFx2_ASAP7_75t_R]
source constraints/bellis_xsch_top_check.sdc
flow_note "top constraints of the $mode mode at $period ps with [join $parts {, }], driver $model_check_driver, mean clock arrival [format %.2f $model_check_arrival] ps"

# ---------------------------------------------------------------- figures

# Write the worst slack through each port
set channel [open $out.new w]
puts $channel "mode $mode period $period"
puts $channel [format "arrival %.3f" $model_check_arrival]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    set figures {}
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {$slack eq "" || abs($slack) > 1e20} {
            lappend figures none
        } else {
            lappend figures [format %.4f $slack]
        }
    }
    puts $channel "port $name [get_property $port direction] [join $figures { }]"
}

# Write the clock arrivals at the port registers and all flops (flat only)
if {$side eq "flat"} {
    foreach {kind pins} [list ports [port_register_clock_pins] flops [flop_clock_pins]] {
        set times [lmap pin $pins { clock_arrival $pin $lower }]
        puts $channel [format "clock %s %d %.3f %.3f %.3f" $kind {*}[arrival_figures $times]]
    }
}
close $channel
file rename -force $out.new $out
flow_note "wrote $out"
