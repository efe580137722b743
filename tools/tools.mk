# Tools of bellis_xsch and their options

# Threads of every tool
THREADS ?= 8

# Synthesis: a Tcl script with the design list, output folder and threads
SYNTHESIS_TOOL = gatesyn
RUN_SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout: OpenROAD Tcl stages, run to the end of each script
LAYOUT_TOOL = laypnr
RUN_LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -exit

# Equivalence of the synthesized netlist with the RTL
EQUIVALENCE_TOOL = eqcheck
RUN_EQUIVALENCE = tclsh tools/equiv.tcl

# Equivalence of the layout netlist with the synthesized netlist
# Each job has a budget of 1,200 s and 9 GB; the script stops one at 1,500 s.
EQUIV_FINAL_THREADS = 3
RUN_EQUIVALENCE_FINAL = tclsh tools/equiv_final.tcl

# Equivalence of the placed netlist with the RTL, in the functional mode
# The job has a budget of 1,200 s; the script stops it at 1,500 s.
RUN_EQUIVALENCE_PLACE = tclsh tools/equiv_place.tcl

# Simulation, for the bench
SIMULATION_TOOL = poppy

# Files of this folder that a step reads
SYNTHESIS_INPUTS = tools/tools.mk tools/synth.tcl
LAYOUT_INPUTS = tools/tools.mk
EQUIVALENCE_INPUTS = tools/tools.mk tools/equiv.tcl

# Tool versions, for the stamps
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1; $(EQUIVALENCE_TOOL) --version 2>&1 | head -1)

# Four-state simulation of one bench run after reset
# The clock gate cell's model is read from the kit, in place.
SIM4_DIR = build/sim4
SIM4_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RUN_SIM4 = $(SIMULATION_TOOL) sim --top bellis_xsch_tb --timescale 1ns/1ps --threads 2 --build-threads 2 --cache $(SIM4_DIR)/cache -v $(SIM4_CELLS)
SIM4_INPUTS = tools/tools.mk

# Bench run at LA_DEPTH 3 (make lead-depth3)
# -G sets the bench's LA_DEPTH, which the bench hands to the block and the
# model; the clock gate cell's model is read from the kit, in place, as in
# sim4.
LEAD_DEPTH3_DIR = build/lead_depth3
RUN_LEAD_DEPTH3 = $(SIMULATION_TOOL) sim --top bellis_xsch_tb --timescale 1ns/1ps --threads 2 --build-threads 2 \
    --cache $(LEAD_DEPTH3_DIR)/cache -v $(SIM4_CELLS) -G LA_DEPTH=3

# Memory port duty of one bench run (make memory-duty)
# The clock gate cell's model is read from the kit, in place, as in sim4.
MEMORY_DUTY_DIR = build/memory_duty
RUN_MEMORY_DUTY = $(SIMULATION_TOOL) sim --top memory_duty_tb --timescale 1ns/1ps --threads 2 --build-threads 2 \
    --cache $(MEMORY_DUTY_DIR)/cache -v $(SIM4_CELLS)

# Scan flush of a layout netlist
# The kit's cell models are read in place, without their timing: the flush
# checks the chains' connections, not their timing.
FLUSH_DIR = build/flush
FLUSH_THREADS = 3
FLUSH_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
RUN_FLUSH = $(SIMULATION_TOOL) sim --top scan_flush_tb --timescale 1ns/1ps -nospecify \
    --threads $(FLUSH_THREADS) --build-threads $(FLUSH_THREADS) --cache $(FLUSH_DIR)/cache

# Line of the synthesis log that gives cells, registers, area and slack
SYNTHESIS_SUMMARY = FLOW-040

# Bench run on a layout netlist (make netlist-bench)
# The kit's cell models are read in place, without their timing, as in the
# scan flush; the run checks the netlist's function at one bench check.
NETLIST_BENCH_DIR = build/netlist-bench
NETLIST_BENCH_THREADS = 4
NETLIST_BENCH_SECONDS ?= 1800
RUN_NETLIST_BENCH = timeout $(NETLIST_BENCH_SECONDS) $(SIMULATION_TOOL) sim --top bellis_xsch_tb --timescale 1ns/1ps -nospecify \
    --threads $(NETLIST_BENCH_THREADS) --build-threads $(NETLIST_BENCH_THREADS) --cache $(NETLIST_BENCH_DIR)/cache
