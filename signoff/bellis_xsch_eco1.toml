# bellis_xsch release 1.2: sign-off configuration of the metal-only change
# The design is the copy of the sources with eco/lead_hold.patch applied
# (make eco-source); the synthesized netlist of that copy is the reference
# for equivalence, and the layout is release 1.1's final database changed
# in metal and vias only by the stage flow/eco_lead_hold.tcl.
include = "signoff/bellis_xsch.limits.toml"
design = "eco/design.json"

# Built files: the patched copy's synthesized netlist and the changed layout
[files]
synth = "build/eco1/flow/synth/bellis_xsch.v"
def = "build/eco1/flow/results/final.def"
gds = "build/eco1/flow/results/final.gds"

# Functional mode: scan_en and test_mode held at 0 by case analysis
[[mode]]
name = "func"
sdc = ["constraints/bellis_xsch_func.sdc"]

# Scan shift at 100 MHz: scan_en and test_mode held at 1 by case analysis
[[mode]]
name = "shift"
sdc = ["constraints/bellis_xsch_shift.sdc"]

# Memories of the kit, with the project's own simulation models
# The kit ships one typical Liberty view of each; the constraints derate
# them by 10 percent. Its register file model has the wrong pins.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan: flops swapped to SDFH after the floorplan, chains stitched after
# global placement; the change's register takes a spare scan flop and joins
# the nearest chain
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches 16 chains by location; the RTL ties the scan outputs low"

# Clock gates inferred by synthesis: their test enable is joined to test_mode
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "synthesis"
reason = "synthesis gates register banks of 8 bits and more, at most 64 bits a gate, with ICG cells whose test enable it joins to test_mode; the RTL's enable multiplexers hold those registers in functional mode only"

# The bus unit reads only the upper bit of ahb_htrans: IDLE and BUSY
# (0x) start no transfer, NONSEQ and SEQ (1x) start one, and the block
# gives every transfer the same single wait state (Interface of
# bellis_xsch, section Bus timing).
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave without bursts tells a transfer from no transfer by HTRANS[1] alone; HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE"

# Power in the functional mode; the memory powers come from the limits
[power]
mode = "func"

# The change is in metal and vias only: release 1.1's cells stay in their
# places, fill and decap included, with the same pins, pin order and outline.
[frozen]
start = "build/flow/results/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Own targets of the change (Plan of bellis_xsch, section Release 1.2): at
# most 30 nets rerouted, the plan's estimate. The spare cells that the
# change takes have no figure here: the spare check holds them to the
# plan's 10 (spares.used, make spares).
[[goal]]
figure = "nets_rerouted"
max = 30
