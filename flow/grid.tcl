# Power grid of bellis_xsch

set flow_stage grid
source flow/common.tcl
open_stage 4_taps

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid: rails, sparse straps and the top mesh
# Rails on M1 and M2 follow the rows. Straps on M6 stand 10.8 um apart,
# on M5 5.4 um, a pair taking 7 percent of M5's tracks. The mesh on M8 and
# M9 carries the supply, with the block's pins on M9. With M5 straps 10.8
# um apart, the rows beside the register files' north ends, where no M5
# strap fell between a register file and its tile's multicast store, had
# the worst static drop: 3.5% on VDD and 3.8% on VSS, over the 3% limit.
set strap_pitch [flow_setting STRAP_PITCH]
set m5_strap_pitch [flow_setting M5_STRAP_PITCH]
set mesh_pitch [flow_setting MESH_PITCH]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 5.4

# Join the core grid's layers
# M6 and M8 both run east to west, so the M6 straps join the M9 mesh by
# stacks through M7 and M8 where they cross. Cuts stand 0.114 um apart
# from M6 up, for the kit's via spacing rules (V6 0.045 um, V8 0.057 um),
# which the default via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lay M5 straps over each memory
# The memories' supply pins run along M4 over their whole area; M5 straps
# 2.16 um apart join them and reach the core grid's M6 straps.
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Build the grid
pdngen
flow_note "grid built"

save_stage 5_grid
