# Build of bellis_xsch: synthesis, layout through global route, checks

# Each step runs again when the content of its inputs changes: a stamp
# holds a hash of them (scripts/stamp.tcl) and changes only with it.
# Steps chain by their stamps, not by the dates of their outputs.

include tools/tools.mk

# Name the folders
DESIGN_JSON ?= design.json
BUILD_DIR = build/flow
SYNTH_DIR = $(BUILD_DIR)/synth
RESULTS_DIR = $(BUILD_DIR)/results
REPORTS_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps
EQUIV_DIR = $(BUILD_DIR)/equiv
EARLY_DIR = build/signoff-early
CONFIG = signoff/bellis_xsch.toml
NETLIST = $(SYNTH_DIR)/bellis_xsch.v
PLACED = $(RESULTS_DIR)/10_placed

# Hand the layout stages their folders and threads
# FLOW_OVERRIDES holds NAME=VALUE settings that win over flow/config.tcl,
# for trial runs; they count in the stamps.
FLOW_OVERRIDES ?=
LAYOUT_ENV = env RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) NETLIST=$(NETLIST) NUM_CORES=$(THREADS) $(FLOW_OVERRIDES)
FLOW_COMMON = flow/common.tcl flow/config.tcl constraints/bellis_xsch.sdc constraints/bellis_xsch_func.sdc $(LAYOUT_INPUTS)

.PHONY: all synth floorplan place cts groute early equiv picture check check-fault sim4 ci signoff signoff-bench clean FORCE
all: place

$(STAMP_DIR) $(LOG_DIR) $(RESULTS_DIR) $(REPORTS_DIR):
	mkdir -p $@

# ---------------------------------------------------------------- synthesis

# List the design's files from design.json
$(SYNTH_DIR)/design.tcl: FORCE
	@mkdir -p $(SYNTH_DIR)
	@tclsh scripts/design_list.tcl $(DESIGN_JSON) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMP_DIR)/synth.stamp: $(SYNTH_DIR)/design.tcl FORCE | $(STAMP_DIR)
	@tclsh scripts/stamp.tcl $@ -text "$(THREADS) $(TOOL_VERSIONS)" -list $(SYNTH_DIR)/design.tcl \
	    $(SYNTHESIS_INPUTS) scripts/design_list.tcl constraints/bellis_xsch.sdc constraints/bellis_xsch_func.sdc

$(NETLIST): $(STAMP_DIR)/synth.stamp | $(LOG_DIR)
	@echo "make: synthesis of $(DESIGN_JSON)"
	@rm -rf $(SYNTH_DIR)/stages
	@$(RUN_SYNTHESIS) $(SYNTH_DIR)/design.tcl $(SYNTH_DIR) $(THREADS) > $(LOG_DIR)/synth.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTHESIS_SUMMARY)" $(LOG_DIR)/synth.log || true

synth: $(NETLIST)

# ---------------------------------------------------------------- layout

# Define one layout stage: name, database, previous stamp, extra inputs
define layout_stage
$(STAMP_DIR)/$(1).stamp: $(3) FORCE | $(STAMP_DIR)
	@tclsh scripts/stamp.tcl $$@ -text "$(FLOW_OVERRIDES) $(THREADS) $(TOOL_VERSIONS)" $(3) flow/$(1).tcl $(FLOW_COMMON) $(4)

$(RESULTS_DIR)/$(2).odb: $(STAMP_DIR)/$(1).stamp | $(5) $(LOG_DIR)
	@echo "make: layout stage $(1)"
	@$(LAYOUT_ENV) $(RUN_LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^flow .* $(1): " $(LOG_DIR)/$(1).log | tail -4
endef

$(eval $(call layout_stage,floorplan,1_floorplan,$(STAMP_DIR)/synth.stamp,,$(NETLIST)))
$(eval $(call layout_stage,macros,2_macros,$(STAMP_DIR)/floorplan.stamp,,$(RESULTS_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,pins,3_pins,$(STAMP_DIR)/macros.stamp,flow/pin_order.txt,$(RESULTS_DIR)/2_macros.odb))
$(eval $(call layout_stage,taps,4_taps,$(STAMP_DIR)/pins.stamp,,$(RESULTS_DIR)/3_pins.odb))
$(eval $(call layout_stage,grid,5_grid,$(STAMP_DIR)/taps.stamp,,$(RESULTS_DIR)/4_taps.odb))
$(eval $(call layout_stage,scan_swap,6_scan_swap,$(STAMP_DIR)/grid.stamp,,$(RESULTS_DIR)/5_grid.odb))
$(eval $(call layout_stage,global_place,7_global,$(STAMP_DIR)/scan_swap.stamp,,$(RESULTS_DIR)/6_scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,8_scan_stitch,$(STAMP_DIR)/global_place.stamp,,$(RESULTS_DIR)/7_global.odb))
$(eval $(call layout_stage,place_repair,9_place_repair,$(STAMP_DIR)/scan_stitch.stamp,,$(RESULTS_DIR)/8_scan_stitch.odb))
$(eval $(call layout_stage,detail_place,10_placed,$(STAMP_DIR)/place_repair.stamp,,$(RESULTS_DIR)/9_place_repair.odb))
$(eval $(call layout_stage,cts,11_cts,$(STAMP_DIR)/detail_place.stamp,flow/corners.tcl,$(RESULTS_DIR)/10_placed.odb))
$(eval $(call layout_stage,global_route,12_groute,$(STAMP_DIR)/cts.stamp,flow/corners.tcl,$(RESULTS_DIR)/11_cts.odb))

floorplan: $(RESULTS_DIR)/6_scan_swap.odb
place: $(PLACED).odb
cts: $(RESULTS_DIR)/11_cts.odb
groute: $(RESULTS_DIR)/12_groute.odb

# ---------------------------------------------------------------- checks

# Judge the placed layout's constraints and taps
early: $(PLACED).odb
	@echo "make: early sign-off of $(PLACED).def"
	signoff run $(CONFIG) --early $(PLACED).def --out $(EARLY_DIR) -j $(THREADS)

# Prove the synthesized netlist equal to the RTL
$(STAMP_DIR)/equiv.stamp: $(STAMP_DIR)/synth.stamp FORCE | $(STAMP_DIR)
	@tclsh scripts/stamp.tcl $@ -text "$(THREADS) $(TOOL_VERSIONS)" $(STAMP_DIR)/synth.stamp $(EQUIVALENCE_INPUTS)

$(EQUIV_DIR)/passed: $(STAMP_DIR)/equiv.stamp | $(NETLIST) $(LOG_DIR)
	@echo "make: equivalence of $(NETLIST) with the RTL"
	@rm -f $@
	@$(RUN_EQUIVALENCE) $(SYNTH_DIR)/design.tcl $(SYNTH_DIR) $(EQUIV_DIR) $(THREADS) > $(LOG_DIR)/equiv.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/equiv.log; exit 1; }
	@tail -2 $(LOG_DIR)/equiv.log
	@touch $@

equiv: $(EQUIV_DIR)/passed

# Hold the placed layout to the floorplan and scan targets
check: $(PLACED).odb
	@echo "make: layout check of $(PLACED).odb"
	@$(LAYOUT_ENV) CHECK_DB=$(PLACED).odb CHECK_NETLIST=$(NETLIST) $(RUN_LAYOUT) scripts/check_layout.tcl \
	    > $(LOG_DIR)/check.log 2>&1; status=$$?; grep "^check: \|passed, " $(LOG_DIR)/check.log; exit $$status

# Show that the layout check fails on a damaged layout
check-fault: $(PLACED).odb
	@echo "make: layout check of a damaged copy, which must fail"
	@$(LAYOUT_ENV) DAMAGE_DB=$(PLACED).odb DAMAGE_OUT=$(RESULTS_DIR)/damaged.odb $(RUN_LAYOUT) scripts/damage_layout.tcl \
	    > $(LOG_DIR)/damage.log 2>&1 || { tail -20 $(LOG_DIR)/damage.log; exit 1; }
	@if $(LAYOUT_ENV) CHECK_DB=$(RESULTS_DIR)/damaged.odb CHECK_NETLIST=$(NETLIST) $(RUN_LAYOUT) scripts/check_layout.tcl \
	    > $(LOG_DIR)/check_damaged.log 2>&1; then echo "make: the check passed a damaged layout"; exit 1; fi
	@for item in memories.tiles pins.order scan.chains scan.coverage; do \
	    grep -q "^check: FAIL $$item:" $(LOG_DIR)/check_damaged.log \
	        || { echo "make: the check missed the damage under $$item"; exit 1; }; \
	    echo "make: the damaged layout fails $$item, as it must"; done

# Draw the placed layout
picture: $(PLACED).odb | $(REPORTS_DIR)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE_FILE=$(REPORTS_DIR)/placed.png \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@convert $(REPORTS_DIR)/placed.png -resize 1200x -colors 64 runs/placed.png
	@echo "make: picture in $(REPORTS_DIR)/placed.png, reduced copy in runs/placed.png"

# Run the reset test four-state: no output may be unknown once reset acts
sim4:
	@tclsh scripts/sim_list.tcl $(DESIGN_JSON) $(SIM4_DIR)/files.f
	@$(RUN_SIM4) -f $(SIM4_DIR)/files.f +test=reset +seed=10 +period_ns=1.024 > $(SIM4_DIR)/reset.log 2>&1; \
	    status=$$?; tail -2 $(SIM4_DIR)/reset.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM4_DIR)/reset.log)" = "BENCH PASS" ]

# Judge the design and the bench
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(THREADS)

# Run every sign-off check
signoff:
	signoff run $(CONFIG) -j $(THREADS)

# Run what CI runs
ci: signoff-bench sim4 synth place early equiv check check-fault

clean:
	rm -rf $(BUILD_DIR) $(EARLY_DIR)
