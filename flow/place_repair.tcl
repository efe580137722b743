# Placement repair: ports, limits and setup

set flow_stage place_repair
source flow/common.tcl
open_stage 8_spares

# Estimate the wires from the placement
estimate_parasitics -placement
flow_note "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffer the ports
buffer_ports

# Repair slew, load and fanout
# The scan enable and the test mode are held by case analysis in the
# functional mode, yet reach every flop and gate: buffer their trees too.
repair_design -case_ports

# Repair setup, with SLVT allowed
free_repair_cells
repair_timing -setup -setup_margin [flow_setting SETUP_SLACK_MARGIN]
bar_repair_cells

# Report the estimated timing
estimate_parasitics -placement
flow_note "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 9_place_repair
