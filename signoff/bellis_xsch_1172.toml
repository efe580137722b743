# bellis_xsch at 1171.875 MHz: sign-off configuration of the speed grade
# The layout is built at this grade; signoff/bellis_xsch.toml signs the
# same layout off at 976.5625 MHz.
include = "signoff/bellis_xsch_1172.limits.toml"
design = "design.json"

# Built files: the synthesized netlist and the layout of the flow
[files]
synth = "build/flow/synth/bellis_xsch.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# Functional mode at 0.853 ns: scan_en and test_mode held at 0 by case analysis
[[mode]]
name = "func"
sdc = ["constraints/bellis_xsch_1172_func.sdc"]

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
# global placement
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
# The workload is the bench's run test=workload, seed 1, with the clock at
# this grade's period; design.json states the base grade's.
[power]
mode = "func"
workload = "+test=workload +seed=1 +period_ns=0.853"

# The grade drops into the base grade's place in the chip: the outline,
# the pins and their order stay those of release 1.2, whose floorplan with
# pins make builds from that release's commit (make release-1.2-pins).
[frozen]
start = "build/release-1.2/checkout/build/flow/results/3_pins.def"
keep = ["pins", "pin_order", "outline"]
