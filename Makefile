# Build of bellis_xsch: synthesis, layout through global route, checks

# Each step runs again when the content of its inputs changes: a stamp
# holds a hash of them (scripts/stamp.tcl) and changes only with it.
# Steps chain by their stamps, not by the dates of their outputs.

include tools/tools.mk

# Name the folders and the configurations
# The layout is built at 1171.875 MHz and signed off at both grades:
# CONFIG is the configuration that a step judges (the faster grade unless
# given), BASE_CONFIG the base grade's.
DESIGN_JSON ?= design.json
BUILD_DIR = build/flow
CONFIG ?= signoff/bellis_xsch_1172.toml
BASE_CONFIG = signoff/bellis_xsch.toml
OWN_ROOT = build
SYNTH_DIR = $(BUILD_DIR)/synth
RESULTS_DIR = $(BUILD_DIR)/results
REPORTS_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps
EQUIV_DIR = $(BUILD_DIR)/equiv
EARLY_DIR = build/signoff-early
NETLIST = $(SYNTH_DIR)/bellis_xsch.v
PLACED = $(RESULTS_DIR)/10_placed

# Hand the layout stages their folders and threads
# FLOW_OVERRIDES holds NAME=VALUE settings that win over flow/config.tcl,
# for trial runs; they count in the stamps.
FLOW_OVERRIDES ?=
LAYOUT_ENV = env RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) NETLIST=$(NETLIST) NUM_CORES=$(THREADS) $(FLOW_OVERRIDES)
FLOW_COMMON = flow/common.tcl flow/config.tcl constraints/bellis_xsch.sdc constraints/bellis_xsch_1172_func.sdc $(LAYOUT_INPUTS)

.PHONY: all synth floorplan place cts groute route eco vt final gds views early equiv picture picture-final check check-fault sim4 memory-duty ci signoff signoff-one signoff-own signoff-whole signoff-release signoff-bench clean FORCE
all: place

$(STAMP_DIR) $(LOG_DIR) $(RESULTS_DIR) $(REPORTS_DIR):
	mkdir -p $@

# ---------------------------------------------------------------- synthesis

# List the design's files from design.json
# Each call writes its own temporary list, so that make calls side by side
# (as in CI) do not share one.
$(SYNTH_DIR)/design.tcl: FORCE
	@mkdir -p $(SYNTH_DIR)
	@new=$@.$$$$.new; tclsh scripts/design_list.tcl $(DESIGN_JSON) $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(STAMP_DIR)/synth.stamp: $(SYNTH_DIR)/design.tcl FORCE | $(STAMP_DIR)
	@tclsh scripts/stamp.tcl $@ -text "$(THREADS) $(TOOL_VERSIONS)" -list $(SYNTH_DIR)/design.tcl \
	    $(SYNTHESIS_INPUTS) scripts/design_list.tcl constraints/bellis_xsch.sdc constraints/bellis_xsch_1172_func.sdc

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
$(eval $(call layout_stage,spares,8_spares,$(STAMP_DIR)/scan_stitch.stamp,,$(RESULTS_DIR)/8_scan_stitch.odb))
$(eval $(call layout_stage,place_repair,9_place_repair,$(STAMP_DIR)/spares.stamp,,$(RESULTS_DIR)/8_spares.odb))
$(eval $(call layout_stage,detail_place,10_placed,$(STAMP_DIR)/place_repair.stamp,,$(RESULTS_DIR)/9_place_repair.odb))
$(eval $(call layout_stage,cts,11_cts,$(STAMP_DIR)/detail_place.stamp,flow/corners.tcl flow/clock_tune.tcl,$(RESULTS_DIR)/10_placed.odb))
$(eval $(call layout_stage,global_route,12_groute,$(STAMP_DIR)/cts.stamp,flow/corners.tcl flow/clock_tune.tcl,$(RESULTS_DIR)/11_cts.odb))
$(eval $(call layout_stage,detail_route,13_route,$(STAMP_DIR)/global_route.stamp,flow/corners.tcl,$(RESULTS_DIR)/12_groute.odb))
$(eval $(call layout_stage,eco,14_eco,$(STAMP_DIR)/detail_route.stamp,flow/corners.tcl,$(RESULTS_DIR)/13_route.odb))
$(eval $(call layout_stage,vt_recovery,15_vt,$(STAMP_DIR)/eco.stamp,flow/corners.tcl,$(RESULTS_DIR)/14_eco.odb))
$(eval $(call layout_stage,final,final,$(STAMP_DIR)/vt_recovery.stamp,flow/corners.tcl flow/memory_paths.tcl,$(RESULTS_DIR)/15_vt.odb))

# Write the hand-off views
# Each corner's timing views in sessions of their own (flow/views.tcl): the
# functional mode's session extracts the wires, writes the corner's SPEF
# and the functional model under the layout's own constraints (1171.875
# MHz), and at SS the abstract and the netlist; the shift mode's session
# reads that SPEF and writes the shift model under the shift constraints.
# Each model is then corrected for the top's drivers in another session
# (flow/views_pins.tcl). A Liberty model holds no clock period, so one
# functional model serves both grades (make model-check times it at both).
# The constraints are written for each mode at each grade (VIEW_SDCS: the
# view's name and its source), resolved on the final netlist. The old
# timing views go first, so that none of an earlier naming stays beside
# the new; files.txt lists the views last.
VIEWS_DIR = $(BUILD_DIR)/views
DESIGN_TOP = bellis_xsch
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_SDCS = func_1172:constraints/bellis_xsch_1172_func.sdc func_976:constraints/bellis_xsch_func.sdc shift:constraints/bellis_xsch_shift.sdc
$(STAMP_DIR)/views.stamp: $(STAMP_DIR)/final.stamp FORCE | $(STAMP_DIR)
	@tclsh scripts/stamp.tcl $@ -text "$(THREADS) $(TOOL_VERSIONS) $(VIEW_SDCS)" $(STAMP_DIR)/final.stamp flow/views.tcl flow/views_sdc.tcl \
	    flow/views_pins.tcl flow/views_common.tcl flow/liberty_tables.tcl constraints/bellis_xsch_top_check.sdc \
	    constraints/bellis_xsch_func.sdc constraints/bellis_xsch_shift.sdc $(FLOW_COMMON)

$(VIEWS_DIR)/files.txt: $(STAMP_DIR)/views.stamp | $(RESULTS_DIR)/final.odb $(LOG_DIR)
	@rm -f $@ $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.spef $(VIEWS_DIR)/*.sdc && rm -rf $(VIEWS_DIR)/work
	@for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        echo "make: $$([ $$mode = func ] && echo "parasitics and ")timing view of the $$mode mode at $$corner"; \
	        $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(RUN_LAYOUT) flow/views.tcl > $(LOG_DIR)/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(LOG_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	        grep -h "^flow .* views: wrote" $(LOG_DIR)/views_$${mode}_$$corner.log | cut -c1-160; done; \
	    for mode in $(VIEW_MODES); do \
	        $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(RUN_LAYOUT) flow/views_pins.tcl > $(LOG_DIR)/views_pins_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(LOG_DIR)/views_pins_$${mode}_$$corner.log; exit 1; }; \
	        grep -h "^flow .* views_pins: wrote" $(LOG_DIR)/views_pins_$${mode}_$$corner.log | cut -c1-200; done; done
	@for entry in $(VIEW_SDCS); do \
	    view=$${entry%%:*}; source=$${entry#*:}; \
	    echo "make: constraints of the view $$view ($$source)"; \
	    $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$$view VIEW_SOURCE=$$source $(RUN_LAYOUT) flow/views_sdc.tcl > $(LOG_DIR)/views_sdc_$$view.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/views_sdc_$$view.log; exit 1; }; \
	    grep -h "^flow .* views_sdc: wrote" $(LOG_DIR)/views_sdc_$$view.log; done
	@cd $(VIEWS_DIR) && ls -l $(DESIGN_TOP).lef $(DESIGN_TOP).v \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(mode)_$(corner).lib)) \
	    $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).spef) \
	    $(foreach entry,$(VIEW_SDCS),$(DESIGN_TOP)_$(firstword $(subst :, ,$(entry))).sdc) > files.txt.new && mv files.txt.new files.txt

views: $(VIEWS_DIR)/files.txt

# Merge the cell layouts into the final GDS
$(STAMP_DIR)/gds.stamp: $(STAMP_DIR)/final.stamp FORCE | $(STAMP_DIR)
	@tclsh scripts/stamp.tcl $@ $(STAMP_DIR)/final.stamp scripts/gds_merge.py

$(RESULTS_DIR)/final.gds: $(STAMP_DIR)/gds.stamp | $(RESULTS_DIR)/final.odb $(LOG_DIR)
	@echo "make: GDS of $(RESULTS_DIR)/final.def"
	@$(PYTHON_EXE) scripts/gds_merge.py $(FLOW_HOME)/platforms/asap7 $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final_new.gds bellis_xsch \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(foreach memory,fakeram7_256x32 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) \
	    > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@mv $(RESULTS_DIR)/final_new.gds $@
	@tail -1 $(LOG_DIR)/gds.log

# Write the clock report of the final layout for the hand-off
# The report is written whatever its items say; make clock judges them.
$(VIEWS_DIR)/$(DESIGN_TOP)_clock.rpt: $(STAMP_DIR)/final.stamp scripts/clock_report.tcl flow/corners.tcl flow/views_common.tcl | $(RESULTS_DIR)/final.odb $(LOG_DIR)
	@echo "make: clock report of $(RESULTS_DIR)/final.odb at SS, TT and FF"
	@mkdir -p $(VIEWS_DIR)
	@$(LAYOUT_ENV) CLOCK_DB=$(RESULTS_DIR)/final.odb CLOCK_REPORT=$@.new $(RUN_LAYOUT) scripts/clock_report.tcl \
	    > $(LOG_DIR)/clock_handoff.log 2>&1; \
	    tail -1 $@.new | grep -q "^[0-9]* passed, [0-9]* failed$$" || { tail -20 $(LOG_DIR)/clock_handoff.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# Gather the hand-off: GDS, views and clock report in one folder
# The GDS is linked, not copied.
handoff: $(RESULTS_DIR)/final.gds $(VIEWS_DIR)/files.txt $(VIEWS_DIR)/$(DESIGN_TOP)_clock.rpt $(NETLIST)
	@ln -f $(RESULTS_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	@echo "make: hand-off in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l $(DESIGN_TOP).gds $(DESIGN_TOP)_clock.rpt && cat files.txt

floorplan: $(RESULTS_DIR)/6_scan_swap.odb
place: $(PLACED).odb
cts: $(RESULTS_DIR)/11_cts.odb
groute: $(RESULTS_DIR)/12_groute.odb
route: $(RESULTS_DIR)/13_route.odb
eco: $(RESULTS_DIR)/14_eco.odb
vt: $(RESULTS_DIR)/15_vt.odb
final: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds

# ---------------------------------------------------------------- checks

# Judge the placed layout's constraints and taps
# EARLY_JOBS sets the sign-off's parallel jobs, so that CI can run it beside
# other steps without changing THREADS, which the layout stamps hold.
EARLY_JOBS ?= $(THREADS)
early: $(PLACED).odb
	@echo "make: early sign-off of $(PLACED).def"
	signoff run $(CONFIG) --early $(PLACED).def --out $(EARLY_DIR) -j $(EARLY_JOBS)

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
	@for item in outline.aspect memories.tiles pins.order scan.chains scan.coverage; do \
	    grep -q "^check: FAIL $$item:" $(LOG_DIR)/check_damaged.log \
	        || { echo "make: the check missed the damage under $$item"; exit 1; }; \
	    echo "make: the damaged layout fails $$item, as it must"; done

# Name the databases of the layout measurements
# MEASURE_DB is the final layout unless given; the starting database is
# the synthesized netlist in the frozen outline, before any repair.
MEASURE_DB ?= $(RESULTS_DIR)/final.odb
MEASURE_START_DB = $(RESULTS_DIR)/1_floorplan.odb
.PHONY: measure measure-fault

# Measure the utilization, SLVT share and hold buffers against their caps
measure: | $(REPORTS_DIR) $(LOG_DIR)
	@echo "make: layout figures of $(MEASURE_DB) and $(MEASURE_START_DB)"
	@$(LAYOUT_ENV) MEASURE_DB=$(MEASURE_DB) MEASURE_START_DB=$(MEASURE_START_DB) MEASURE_REPORT=$(REPORTS_DIR)/measure.rpt \
	    $(RUN_LAYOUT) scripts/measure_layout.tcl > $(LOG_DIR)/measure.log 2>&1; status=$$?; \
	    grep "^measure: \(PASS\|FAIL\|INFO\) \|passed, " $(LOG_DIR)/measure.log; \
	    echo "make: spare cells of $(MEASURE_DB) against the plan"; $(SPARES_CHECK) || status=1; exit $$status

# Show that the measurements fail on damaged copies and before hold repair
# The placed layout has had no hold repair, so the hold rule must match
# nothing there.
measure-fault: | $(RESULTS_DIR) $(LOG_DIR)
	@echo "make: layout figures of damaged copies, which must fail"
	@$(LAYOUT_ENV) DAMAGE_DB=$(MEASURE_DB) DAMAGE_OUT=$(RESULTS_DIR)/measure_damaged.odb $(RUN_LAYOUT) scripts/damage_measure.tcl \
	    > $(LOG_DIR)/measure_damage.log 2>&1 || { tail -20 $(LOG_DIR)/measure_damage.log; exit 1; }
	@$(LAYOUT_ENV) DAMAGE_DB=$(MEASURE_START_DB) DAMAGE_OUT=$(RESULTS_DIR)/measure_damaged_start.odb $(RUN_LAYOUT) scripts/damage_measure.tcl \
	    > $(LOG_DIR)/measure_damage_start.log 2>&1 || { tail -20 $(LOG_DIR)/measure_damage_start.log; exit 1; }
	@if $(LAYOUT_ENV) MEASURE_DB=$(RESULTS_DIR)/measure_damaged.odb MEASURE_START_DB=$(RESULTS_DIR)/measure_damaged_start.odb \
	    $(RUN_LAYOUT) scripts/measure_layout.tcl > $(LOG_DIR)/measure_damaged.log 2>&1; then \
	    echo "make: the measurements passed a damaged layout"; exit 1; fi
	@for item in utilization.start hold_buffers.start slvt hold_buffers; do \
	    grep -q "^measure: FAIL $$item:" $(LOG_DIR)/measure_damaged.log \
	        || { echo "make: the measurements missed the damage under $$item"; exit 1; }; \
	    echo "make: the damaged layout fails $$item, as it must"; done
	@if $(LAYOUT_ENV) MEASURE_DB=$(PLACED).odb MEASURE_START_DB=$(MEASURE_START_DB) \
	    $(RUN_LAYOUT) scripts/measure_layout.tcl > $(LOG_DIR)/measure_placed.log 2>&1; then \
	    echo "make: the measurements passed a layout before hold repair"; exit 1; fi
	@grep -q "^measure: FAIL hold_buffers: the rule .* matches nothing" $(LOG_DIR)/measure_placed.log \
	    || { echo "make: the hold rule did not fail on $(PLACED).odb, which had no hold repair"; exit 1; }
	@echo "make: $(PLACED).odb, before hold repair, fails hold_buffers, as it must"

# Hold the spare cells of MEASURE_DB to the plan
# make measure runs the check too. The report and log are named apart
# from the spare stage's (reports/spares.rpt, logs/spares.log).
SPARES_CHECK = $(LAYOUT_ENV) MEASURE_DB=$(MEASURE_DB) SPARES_REPORT=$(REPORTS_DIR)/spares_check.rpt $(RUN_LAYOUT) scripts/check_spares.tcl \
    > $(LOG_DIR)/spares_check.log 2>&1; spares_status=$$?; grep "^spares: \(PASS\|FAIL\|INFO\) \|passed, " $(LOG_DIR)/spares_check.log; \
    [ $$spares_status -eq 0 ]
SPARES_FAULTS = groups ties outputs
.PHONY: spares spares-fault

spares: | $(REPORTS_DIR) $(LOG_DIR)
	@echo "make: spare cells of $(MEASURE_DB) against the plan"
	@$(SPARES_CHECK)

# Show that the spare check fails on damaged copies, each under its item
# groups: one group removed; ties: one spare input cut from its tie net;
# outputs: a buffer of the logic renamed with the prefix. The item's line
# must name the damage: the group, the pin or the renamed cell.
spares-fault: | $(RESULTS_DIR) $(LOG_DIR)
	@echo "make: spare cells of damaged copies of $(MEASURE_DB), each of which must fail"
	@for kind in $(SPARES_FAULTS); do \
	    $(LAYOUT_ENV) DAMAGE_DB=$(MEASURE_DB) DAMAGE_OUT=$(RESULTS_DIR)/spares_damaged_$$kind.odb DAMAGE_KIND=$$kind \
	        $(RUN_LAYOUT) scripts/damage_spares.tcl > $(LOG_DIR)/spares_damage_$$kind.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/spares_damage_$$kind.log; exit 1; }; \
	    grep "^damage: $$kind: " $(LOG_DIR)/spares_damage_$$kind.log; \
	    if $(LAYOUT_ENV) MEASURE_DB=$(RESULTS_DIR)/spares_damaged_$$kind.odb $(RUN_LAYOUT) scripts/check_spares.tcl \
	        > $(LOG_DIR)/spares_damaged_$$kind.log 2>&1; then echo "make: the spare check passed the copy damaged under $$kind"; exit 1; fi; \
	    grep "^spares: FAIL " $(LOG_DIR)/spares_damaged_$$kind.log; \
	    named=$$(sed -n 's/^damage: the check must name //p' $(LOG_DIR)/spares_damage_$$kind.log); \
	    grep "^spares: FAIL spares.$$kind: " $(LOG_DIR)/spares_damaged_$$kind.log | grep -qF "$$named" \
	        || { echo "make: the spare check missed the damage under spares.$$kind, or did not name $$named"; exit 1; }; \
	    echo "make: the copy damaged under $$kind fails spares.$$kind, naming $$named, as it must"; done

# Draw the placed layout
picture: $(PLACED).odb | $(REPORTS_DIR)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE_FILE=$(REPORTS_DIR)/placed.png \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@convert $(REPORTS_DIR)/placed.png -resize 1200x -colors 64 runs/placed.png
	@echo "make: picture in $(REPORTS_DIR)/placed.png, reduced copy in runs/placed.png"

# Draw the routed layout, with the spare groups outlined in white
picture-final: $(RESULTS_DIR)/final.odb | $(REPORTS_DIR)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/final.def PICTURE_FILE=$(REPORTS_DIR)/routed.png \
	    PICTURE_MARKS=$(REPORTS_DIR)/routed_spares.txt \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/picture_final.log; exit 1; }
	@grep "spare groups outlined" $(LOG_DIR)/picture_final.log
	@convert $(REPORTS_DIR)/routed.png -fill none -stroke white -strokewidth 3 -draw "$$(cat $(REPORTS_DIR)/routed_spares.txt)" \
	    $(REPORTS_DIR)/routed_spares.png
	@convert $(REPORTS_DIR)/routed_spares.png -resize 1600x -colors 128 runs/routed.png
	@echo "make: picture in $(REPORTS_DIR)/routed_spares.png, reduced copy in runs/routed.png"

# Run the reset test four-state: no output may be unknown once reset acts
sim4:
	@tclsh scripts/sim_list.tcl $(DESIGN_JSON) $(SIM4_DIR)/files.f
	@$(RUN_SIM4) -f $(SIM4_DIR)/files.f +test=reset +seed=10 +period_ns=1.024 > $(SIM4_DIR)/reset.log 2>&1; \
	    status=$$?; tail -2 $(SIM4_DIR)/reset.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM4_DIR)/reset.log)" = "BENCH PASS" ]

# ---------------------------------------------------------------- memory duty

# Count each memory port's enabled cycles in the workload at 0.853 ns
# The enable pins are read at the macros, at each edge of the block's clock.
MEMORY_DUTY_RUN = +test=workload +seed=1 +period_ns=0.853
MEMORY_DUTY_LOG = $(MEMORY_DUTY_DIR)/workload.log
memory-duty:
	@rm -f $(MEMORY_DUTY_DIR)/duty.txt
	@tclsh scripts/sim_list.tcl $(DESIGN_JSON) $(MEMORY_DUTY_DIR)/files.f
	@echo scripts/memory_duty_tb.sv >> $(MEMORY_DUTY_DIR)/files.f
	@echo "make: memory-duty: running $(MEMORY_DUTY_RUN), log in $(MEMORY_DUTY_LOG)"
	@$(RUN_MEMORY_DUTY) -f $(MEMORY_DUTY_DIR)/files.f $(MEMORY_DUTY_RUN) > $(MEMORY_DUTY_LOG) 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then \
	        tail -5 $(MEMORY_DUTY_LOG); echo "make: memory-duty: the simulation failed with exit status $$status"; exit 1; fi; \
	    if [ "$$(grep -v '^DUTY' $(MEMORY_DUTY_LOG) | tail -1)" != "BENCH PASS" ]; then \
	        echo "make: memory-duty: the bench did not end with BENCH PASS"; exit 1; fi; \
	    if grep '^DUTY ERROR' $(MEMORY_DUTY_LOG); then \
	        echo "make: memory-duty: the count reported an error"; exit 1; fi; \
	    groups=$$(grep -cE '^DUTY [a-z_]+ group [0-7]: [0-9]+ of [1-9][0-9]* cycles, [0-9]+\.[0-9]%$$' $(MEMORY_DUTY_LOG)); \
	    kinds=$$(grep -cE '^DUTY [a-z_]+ all: [0-9]+ of [1-9][0-9]* cycles, [0-9]+\.[0-9]%$$' $(MEMORY_DUTY_LOG)); \
	    if [ $$groups -ne 32 ] || [ $$kinds -ne 4 ]; then \
	        echo "make: memory-duty: $$groups group lines and $$kinds kind lines, not 32 and 4"; exit 1; fi
	@grep '^DUTY ' $(MEMORY_DUTY_LOG) > $(MEMORY_DUTY_DIR)/duty.txt
	@grep -E '^DUTY (run|[a-z_]+ (all|lowest|highest)):' $(MEMORY_DUTY_DIR)/duty.txt
	@echo "make: memory-duty: 32 ports counted, duties in $(MEMORY_DUTY_DIR)/duty.txt"

# ---------------------------------------------------------------- layout equivalence

# Name the layout netlist and the working folder
# The netlist is written without physical-only cells. The checker refuses
# paths through a link; the script hands it the real path of the folder.
EQUIV_FINAL_NETLIST ?= $(RESULTS_DIR)/final.v
EQUIV_FINAL_DIR = $(OWN_ROOT)/equiv_final
EQUIV_FINAL_FAULTS = gate flops
.PHONY: equiv-final equiv-final-fault

# Prove the layout netlist equal to the synthesized netlist
# The functional mode: scan_en and test_mode held at 0, scan outputs off.
equiv-final: $(NETLIST)
	@mkdir -p $(EQUIV_FINAL_DIR)
	@echo "make: equivalence of $(EQUIV_FINAL_NETLIST) with $(NETLIST)"
	@$(RUN_EQUIVALENCE_FINAL) $(DESIGN_JSON) $(NETLIST) $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_DIR)/proof \
	    $(EQUIV_FINAL_THREADS) equal > $(EQUIV_FINAL_DIR)/proof.log 2>&1; status=$$?; \
	    grep "^equiv-final: \(candidate_tied.v\|job .*: exit\|PASS\|FAIL\|job .* proved\)" $(EQUIV_FINAL_DIR)/proof.log; \
	    [ $$status -eq 0 ] || { echo "make: no proof, see $(EQUIV_FINAL_DIR)/proof.log"; exit 1; }

# Show that the check fails on damaged copies of the layout netlist
# gate: two inputs of one gate before a flop swapped; flops: the D nets of
# two flops swapped. Each job must end with a decided difference that names
# the damaged flops; an undecided end fails.
equiv-final-fault:
	@mkdir -p $(EQUIV_FINAL_DIR)
	@for kind in $(EQUIV_FINAL_FAULTS); do \
	    echo "make: equivalence of a copy with a $$kind fault, which must fail"; \
	    tclsh scripts/damage_netlist.tcl $(EQUIV_FINAL_NETLIST) $$kind $(EQUIV_FINAL_DIR)/damaged_$$kind.v \
	        $(EQUIV_FINAL_DIR)/damaged_$$kind.txt > $(EQUIV_FINAL_DIR)/damage_$$kind.log 2>&1 \
	        || { tail -5 $(EQUIV_FINAL_DIR)/damage_$$kind.log; exit 1; }; \
	    grep "^damage: .* swapped" $(EQUIV_FINAL_DIR)/damage_$$kind.log; \
	    $(RUN_EQUIVALENCE_FINAL) $(DESIGN_JSON) $(NETLIST) $(EQUIV_FINAL_DIR)/damaged_$$kind.v $(EQUIV_FINAL_DIR)/fault_$$kind \
	        $(EQUIV_FINAL_THREADS) different $(EQUIV_FINAL_DIR)/damaged_$$kind.txt > $(EQUIV_FINAL_DIR)/fault_$$kind.log 2>&1; \
	        status=$$?; \
	    grep "^equiv-final: \(job .*: exit\|job .* reasons\|job .* decided\|job .* names the\|job .* does not name\|PASS\|FAIL\)" $(EQUIV_FINAL_DIR)/fault_$$kind.log; \
	    [ $$status -eq 0 ] || { echo "make: the check missed the $$kind fault, see $(EQUIV_FINAL_DIR)/fault_$$kind.log"; exit 1; }; \
	    echo "make: the copy with a $$kind fault fails the check, as it must"; \
	done

# ---------------------------------------------------------------- scan flush

# Name the layout netlist and its chain report
# The netlist is written without physical-only cells; the report must come
# from the stitching of the same layout.
FLUSH_NETLIST ?= $(RESULTS_DIR)/final.v
FLUSH_CHAINS ?= $(REPORTS_DIR)/scan_chains.rpt
FLUSH_FAULT_CHAIN ?= 5
FLUSH_SECONDS ?= 1800
FLUSH_PASS_DIR = $(FLUSH_DIR)/pass
FLUSH_FAULT_DIR = $(FLUSH_DIR)/fault
.PHONY: flush flush-fault

# Shift a stream through every scan chain of the netlist
flush:
	@echo "make: scan flush of $(FLUSH_NETLIST)"
	@tclsh scripts/flush_inputs.tcl $(FLUSH_NETLIST) $(FLUSH_CHAINS) $(FLUSH_PASS_DIR) $(FLUSH_CELLS)
	@timeout $(FLUSH_SECONDS) $(RUN_FLUSH) -f $(FLUSH_PASS_DIR)/files.f -f $(FLUSH_PASS_DIR)/chains.f tb/scan_flush_tb.sv \
	    > $(FLUSH_PASS_DIR)/flush.log 2>&1; status=$$?; \
	    grep "^scan flush: [0-9]* chains\|chain .* \(PASS\|FAIL\)\|FLUSH" $(FLUSH_PASS_DIR)/flush.log; \
	    [ $$status -eq 0 ] && [ "$$(grep -c '^chain .* PASS: ' $(FLUSH_PASS_DIR)/flush.log)" -eq 16 ] \
	        && grep -qx "FLUSH PASS" $(FLUSH_PASS_DIR)/flush.log \
	        || { echo "make: the scan flush failed (status $$status), see $(FLUSH_PASS_DIR)/flush.log"; exit 1; }

# Show that the flush fails on a netlist with one chain one flop short
flush-fault:
	@echo "make: scan flush of a copy with chain $(FLUSH_FAULT_CHAIN) broken, which must fail"
	@tclsh scripts/flush_fault.tcl $(FLUSH_NETLIST) $(FLUSH_CHAINS) $(FLUSH_FAULT_CHAIN) $(FLUSH_FAULT_DIR)/broken.v
	@tclsh scripts/flush_inputs.tcl $(FLUSH_FAULT_DIR)/broken.v $(FLUSH_CHAINS) $(FLUSH_FAULT_DIR) $(FLUSH_CELLS)
	@if timeout $(FLUSH_SECONDS) $(RUN_FLUSH) -f $(FLUSH_FAULT_DIR)/files.f -f $(FLUSH_FAULT_DIR)/chains.f tb/scan_flush_tb.sv \
	    > $(FLUSH_FAULT_DIR)/flush.log 2>&1; then echo "make: the flush passed a broken chain"; exit 1; fi
	@grep "chain .* \(PASS\|FAIL\)\|FLUSH" $(FLUSH_FAULT_DIR)/flush.log
	@grep -q "chain *$(FLUSH_FAULT_CHAIN) FAIL: " $(FLUSH_FAULT_DIR)/flush.log \
	    || { echo "make: the flush missed the break in chain $(FLUSH_FAULT_CHAIN)"; exit 1; }
	@[ "$$(grep -c '^chain .* PASS: ' $(FLUSH_FAULT_DIR)/flush.log)" -eq 15 ] \
	    || { echo "make: chains other than $(FLUSH_FAULT_CHAIN) did not pass"; exit 1; }
	@if grep -q "FLUSH PASS" $(FLUSH_FAULT_DIR)/flush.log; then echo "make: the flush passed a broken chain"; exit 1; fi
	@echo "make: the broken chain $(FLUSH_FAULT_CHAIN) fails the flush, as it must"

# ---------------------------------------------------------------- hand-off checks

# Name the abstract and the files it is held to
# ABSTRACT_LEF is the hand-off abstract unless given; the final DEF gives
# the die and the pins, flow/pin_order.txt their edges and order.
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(DESIGN_TOP).lef
ABSTRACT_DEF ?= $(RESULTS_DIR)/final.def
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ABSTRACT_ITEMS = die pins.names pins.side pins.layer pins.order pins.shape supply obstructions
.PHONY: handoff views-check views-fault clock clock-fault

# Hold the abstract to the final DEF and the pin order
views-check: | $(LOG_DIR)
	@echo "make: abstract $(ABSTRACT_LEF) against $(ABSTRACT_DEF) and flow/pin_order.txt"
	@tclsh scripts/check_abstract.tcl $(ABSTRACT_LEF) $(ABSTRACT_DEF) flow/pin_order.txt $(TECH_LEF) \
	    > $(LOG_DIR)/abstract.log 2>&1; status=$$?; grep "^abstract: \(PASS\|FAIL\) \|passed, " $(LOG_DIR)/abstract.log; \
	    [ $$status -eq 0 ] || { tail -3 $(LOG_DIR)/abstract.log; exit 1; }

# Show that the abstract check fails on damaged copies, each under its item
views-fault: | $(LOG_DIR)
	@echo "make: damaged copies of $(ABSTRACT_LEF), each of which must fail"
	@rm -rf $(VIEWS_DIR)/damaged
	@tclsh scripts/damage_abstract.tcl $(ABSTRACT_LEF) $(TECH_LEF) $(VIEWS_DIR)/damaged > $(LOG_DIR)/abstract_damage.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/abstract_damage.log; exit 1; }
	@for item in $(ABSTRACT_ITEMS); do \
	    grep "^damage: $$item: " $(LOG_DIR)/abstract_damage.log | sed 's/; wrote .*//'; \
	    if tclsh scripts/check_abstract.tcl $(VIEWS_DIR)/damaged/$$item.lef $(ABSTRACT_DEF) flow/pin_order.txt $(TECH_LEF) \
	        > $(LOG_DIR)/abstract_damaged_$$item.log 2>&1; then echo "make: the check passed the copy damaged under $$item"; exit 1; fi; \
	    grep -q "^abstract: FAIL $$item: " $(LOG_DIR)/abstract_damaged_$$item.log \
	        || { echo "make: the check missed the damage under $$item"; exit 1; }; \
	    echo "make: the damaged abstract fails $$item, as it must"; done

# Name the database of the clock report
# CLOCK_DB is the final layout unless given.
CLOCK_DB ?= $(RESULTS_DIR)/final.odb
CLOCK_ITEMS = $(foreach corner,SS TT FF,skew.$(corner) insertion.$(corner) ports.$(corner) groups.$(corner))

# Judge the clock at SS, TT and FF: skew, insertion, port registers, groups
clock: | $(REPORTS_DIR) $(LOG_DIR)
	@echo "make: clock report of $(CLOCK_DB) at SS, TT and FF"
	@$(LAYOUT_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(REPORTS_DIR)/clock.rpt $(RUN_LAYOUT) scripts/clock_report.tcl \
	    > $(LOG_DIR)/clock.log 2>&1; status=$$?; \
	    grep "^clock: \(PASS\|FAIL\) \|passed, " $(LOG_DIR)/clock.log; \
	    [ $$status -eq 0 ] || { echo "make: the clock report fails (status $$status), see $(REPORTS_DIR)/clock.rpt"; exit 1; }

# Show that the clock report fails on a damaged copy
# One port register gets a chain of buffers before its clock pin and one
# memory leaves its group tile; every item at every corner must fail, and
# the ports items must name the damaged register.
clock-fault: | $(RESULTS_DIR) $(LOG_DIR)
	@echo "make: clock report of a damaged copy, which must fail"
	@$(LAYOUT_ENV) DAMAGE_DB=$(CLOCK_DB) DAMAGE_OUT=$(RESULTS_DIR)/clock_damaged.odb DAMAGE_REGISTERS=$(RESULTS_DIR)/clock_damaged.txt \
	    $(RUN_LAYOUT) scripts/damage_clock.tcl > $(LOG_DIR)/clock_damage.log 2>&1 || { tail -20 $(LOG_DIR)/clock_damage.log; exit 1; }
	@grep "^damage: " $(LOG_DIR)/clock_damage.log
	@if $(LAYOUT_ENV) CLOCK_DB=$(RESULTS_DIR)/clock_damaged.odb CLOCK_REPORT=$(REPORTS_DIR)/clock_damaged.rpt \
	    $(RUN_LAYOUT) scripts/clock_report.tcl > $(LOG_DIR)/clock_damaged.log 2>&1; then \
	    echo "make: the clock report passed a damaged layout"; exit 1; fi
	@register=$$(cat $(RESULTS_DIR)/clock_damaged.txt); \
	for item in $(CLOCK_ITEMS); do \
	    grep -q "^clock: FAIL $$item: " $(LOG_DIR)/clock_damaged.log \
	        || { echo "make: the clock report missed the damage under $$item"; exit 1; }; \
	    case $$item in ports.*) grep "^clock: FAIL $$item: " $(LOG_DIR)/clock_damaged.log | grep -qF "farthest $$register/" \
	        || { echo "make: $$item does not name the damaged register $$register"; exit 1; };; esac; \
	    echo "make: the damaged layout fails $$item, as it must"; done

# ---------------------------------------------------------------- timing models

# Name the figures of the model check and its tolerance
# The Liberty model of each mode and corner is timed inside a top whose
# only cell it is, and the hand-off netlist with the corner's SPEF in its
# place, under the top's constraints of the mode at a period
# (constraints/bellis_xsch_top_check.sdc); the tolerance is the plan's
# (Plan of bellis_xsch, section Timing models). MODEL_CHECKS names each
# check as mode:period in ps: the functional model at both grades' periods,
# the shift model at the shift period.
MODEL_DIR = $(BUILD_DIR)/model_check
MODEL_TOLERANCE = 5
MODEL_CORNERS = ss tt ff
MODEL_CHECKS = func:853 func:1024 shift:10000
MODEL_PARTS_ALL = drivers derate memory_derate uncertainty
MODEL_DAMAGE_CORNER = ss
MODEL_DAMAGES = func:* shift:scan_out*
.PHONY: model-check model-fault model-parts sdc-views sdc-views-fault

# Time one side of one check at one corner: side, corner, figures file, parts, extra settings
# The shell variables mode and period give the check.
define model_side
	$(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) MODEL_SIDE=$(1) MODEL_CORNER=$(2) MODEL_MODE=$$mode MODEL_PERIOD=$$period MODEL_OUT=$(3) MODEL_PARTS="$(4)" $(5) \
	    $(RUN_LAYOUT) scripts/check_model.tcl > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }
endef

# Compare the models with flat timing at SS, TT and FF, for each check
model-check: | $(LOG_DIR)
	@mkdir -p $(MODEL_DIR)
	@for check in $(MODEL_CHECKS); do \
	    mode=$${check%%:*}; period=$${check#*:}; \
	    for corner in $(MODEL_CORNERS); do \
	        echo "make: port timing of the $$mode mode at $$period ps at $$corner, flat and by the model"; \
	        rm -f $(MODEL_DIR)/flat_$${mode}_$${period}_$$corner.txt $(MODEL_DIR)/model_$${mode}_$${period}_$$corner.txt; \
	        $(call model_side,flat,$$corner,$(MODEL_DIR)/flat_$${mode}_$${period}_$$corner.txt,$(MODEL_PARTS_ALL),); \
	        arrival=$$(sed -n 's/^arrival //p' $(MODEL_DIR)/flat_$${mode}_$${period}_$$corner.txt); \
	        $(call model_side,model,$$corner,$(MODEL_DIR)/model_$${mode}_$${period}_$$corner.txt,$(MODEL_PARTS_ALL),MODEL_ARRIVAL=$$arrival); \
	    done; \
	done
	@tclsh scripts/compare_model.tcl $(MODEL_TOLERANCE) $(VIEWS_DIR)/$(DESIGN_TOP)_clock.rpt \
	    $(foreach check,$(MODEL_CHECKS),$(foreach corner,$(MODEL_CORNERS),$(shell echo $(corner) | tr a-z A-Z) \
	        $(MODEL_DIR)/flat_$(subst :,_,$(check))_$(corner).txt $(MODEL_DIR)/model_$(subst :,_,$(check))_$(corner).txt)) \
	    > $(MODEL_DIR)/compare.log 2>&1; status=$$?; cat $(MODEL_DIR)/compare.log; exit $$status

# Show that the comparison fails on damaged copies of the models
# For each mode of MODEL_DAMAGES (mode:ports), one clock-to-output arc of
# the slow model, at the first output that the pattern matches, is made 20
# ps faster: any output of the functional model, a scan output of the shift
# model. The functional model is timed at the faster grade's period. Each
# check must fail at that port's group and name the port.
model-fault: | $(LOG_DIR)
	@set -f; for damage in $(MODEL_DAMAGES); do \
	    mode=$${damage%%:*}; ports=$${damage#*:}; \
	    period=$$(echo $(MODEL_CHECKS) | tr ' ' '\n' | sed -n "s/^$$mode://p" | head -1); \
	    flat=$(MODEL_DIR)/flat_$${mode}_$${period}_$(MODEL_DAMAGE_CORNER).txt; \
	    echo "make: port timing by a damaged copy of the $$mode model at $(MODEL_DAMAGE_CORNER) ($$period ps), which must fail"; \
	    [ -f $$flat ] || { echo "make: no flat figures $$flat: run make model-check first"; exit 1; }; \
	    tclsh scripts/damage_model.tcl $(VIEWS_DIR)/$(DESIGN_TOP)_$${mode}_$(MODEL_DAMAGE_CORNER).lib 20 $(MODEL_DIR)/damaged_$$mode.lib "$$ports" \
	        > $(MODEL_DIR)/damage_$$mode.log 2>&1 || { tail -5 $(MODEL_DIR)/damage_$$mode.log; exit 1; }; \
	    grep "^damage: " $(MODEL_DIR)/damage_$$mode.log; \
	    arrival=$$(sed -n 's/^arrival //p' $$flat); \
	    $(call model_side,model,$(MODEL_DAMAGE_CORNER),$(MODEL_DIR)/damaged_$${mode}_$(MODEL_DAMAGE_CORNER).txt,$(MODEL_PARTS_ALL),MODEL_ARRIVAL=$$arrival MODEL_LIB=$(MODEL_DIR)/damaged_$$mode.lib); \
	    if tclsh scripts/compare_model.tcl $(MODEL_TOLERANCE) $(VIEWS_DIR)/$(DESIGN_TOP)_clock.rpt \
	        $(shell echo $(MODEL_DAMAGE_CORNER) | tr a-z A-Z) $$flat $(MODEL_DIR)/damaged_$${mode}_$(MODEL_DAMAGE_CORNER).txt \
	        > $(MODEL_DIR)/compare_damaged_$$mode.log 2>&1; then echo "make: the comparison passed a damaged $$mode model"; exit 1; fi; \
	    grep "^model: FAIL" $(MODEL_DIR)/compare_damaged_$$mode.log; \
	    port=$$(sed -n 's/^damage: .* arc of \([^ ]*\) .*/\1/p' $(MODEL_DIR)/damage_$$mode.log); \
	    grep "^model: FAIL " $(MODEL_DIR)/compare_damaged_$$mode.log | grep -qF "$$port " \
	        || { echo "make: the comparison did not name the damaged port $$port of the $$mode model"; exit 1; }; \
	    echo "make: the damaged $$mode model fails at $$port, as it must"; \
	done

# Read each view's hand-off constraints back on the hand-off netlist
sdc-views: | $(LOG_DIR)
	@echo "make: constraints of each view read back on $(VIEWS_DIR)/$(DESIGN_TOP).v"
	@$(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) $(RUN_LAYOUT) scripts/read_sdc_views.tcl > $(LOG_DIR)/sdc_views.log 2>&1; status=$$?; \
	    grep "^sdc: \|passed, " $(LOG_DIR)/sdc_views.log; exit $$status

# Show that the reading fails on a copy of the functional constraints of
# the faster grade that lacks the budgets of one port; the other views are
# copied as they are and must still pass
SDC_DAMAGE_PORT = enq_valid[0]
SDC_DAMAGE_VIEW = func_1172
sdc-views-fault: | $(LOG_DIR)
	@echo "make: constraints of $(SDC_DAMAGE_VIEW) without the budgets of $(SDC_DAMAGE_PORT), which must fail"
	@rm -rf $(MODEL_DIR)/sdc_damaged && mkdir -p $(MODEL_DIR)/sdc_damaged
	@cp $(foreach entry,$(VIEW_SDCS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(firstword $(subst :, ,$(entry))).sdc) $(MODEL_DIR)/sdc_damaged/
	@grep -vF "[get_ports {$(SDC_DAMAGE_PORT)}]" $(VIEWS_DIR)/$(DESIGN_TOP)_$(SDC_DAMAGE_VIEW).sdc | grep -v "^set_\(input\|output\)_delay .*$(SDC_DAMAGE_PORT)" \
	    > $(MODEL_DIR)/sdc_damaged/$(DESIGN_TOP)_$(SDC_DAMAGE_VIEW).sdc
	@if $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) SDC_VIEW_DIR=$(MODEL_DIR)/sdc_damaged $(RUN_LAYOUT) scripts/read_sdc_views.tcl \
	    > $(LOG_DIR)/sdc_views_damaged.log 2>&1; then echo "make: the reading passed the damaged constraints"; exit 1; fi
	@grep "^sdc: \|passed, " $(LOG_DIR)/sdc_views_damaged.log
	@grep -q "^sdc: FAIL $(SDC_DAMAGE_VIEW): .* 396 of 397 ports" $(LOG_DIR)/sdc_views_damaged.log \
	    || { echo "make: the reading did not find the missing budgets"; exit 1; }
	@grep -q "^2 passed, 1 failed$$" $(LOG_DIR)/sdc_views_damaged.log \
	    || { echo "make: the reading failed another view than $(SDC_DAMAGE_VIEW)"; exit 1; }
	@echo "make: the damaged constraints fail the reading, as they must"

# Account for a difference: each part of the top's constraints left out in turn
# MODEL_PARTS_CHECKS names the checks (as MODEL_CHECKS) to account for.
MODEL_PARTS_CHECKS ?= $(MODEL_CHECKS)
model-parts: | $(LOG_DIR)
	@mkdir -p $(MODEL_DIR)/parts
	@for check in $(MODEL_PARTS_CHECKS); do \
	    mode=$${check%%:*}; period=$${check#*:}; name=$${mode}_$${period}; \
	    for corner in $(MODEL_CORNERS); do \
	        for left in none $(MODEL_PARTS_ALL); do \
	            parts=$$(echo $(MODEL_PARTS_ALL) | tr ' ' '\n' | grep -vx "$$left" | tr '\n' ' '); \
	            echo "make: port timing of $$name at $$corner without $$left"; \
	            $(call model_side,flat,$$corner,$(MODEL_DIR)/parts/flat_$${name}_$${corner}_$$left.txt,$$parts,); \
	            arrival=$$(sed -n 's/^arrival //p' $(MODEL_DIR)/parts/flat_$${name}_$${corner}_$$left.txt); \
	            $(call model_side,model,$$corner,$(MODEL_DIR)/parts/model_$${name}_$${corner}_$$left.txt,$$parts,MODEL_ARRIVAL=$$arrival); \
	            tclsh scripts/compare_model.tcl $(MODEL_TOLERANCE) $(VIEWS_DIR)/$(DESIGN_TOP)_clock.rpt \
	                $$(echo $$corner | tr a-z A-Z) $(MODEL_DIR)/parts/flat_$${name}_$${corner}_$$left.txt $(MODEL_DIR)/parts/model_$${name}_$${corner}_$$left.txt \
	                > $(MODEL_DIR)/parts/compare_$${name}_$${corner}_$$left.log 2>&1; \
	            sed "s/^/without $$left: /" $(MODEL_DIR)/parts/compare_$${name}_$${corner}_$$left.log | grep -v "passed, "; \
	        done; \
	    done; \
	done

# ---------------------------------------------------------------- placed netlist equivalence

# Name the last netlist of the placement flow and the working folder
# Scan flops swapped and stitched, placement repaired; detailed placement
# moves cells only. The checker refuses paths through a link; the script
# hands it the real path of the folder.
PLACED_NETLIST = $(RESULTS_DIR)/10_placed.v
EQUIV_PLACE_DIR = $(BUILD_DIR)/equiv_place
EQUIV_PLACE_FAULT = flops
.PHONY: equiv-place equiv-place-fault

# Write the placed netlist without physical-only cells
$(PLACED_NETLIST): $(PLACED).odb | $(LOG_DIR)
	@$(LAYOUT_ENV) NETLIST_DB=$(PLACED).odb NETLIST_OUT=$@ $(RUN_LAYOUT) scripts/write_netlist.tcl > $(LOG_DIR)/placed_netlist.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/placed_netlist.log; exit 1; }
	@grep "^netlist: wrote" $(LOG_DIR)/placed_netlist.log

# Prove the placed netlist equal to the RTL in the functional mode
equiv-place: $(PLACED_NETLIST) | $(LOG_DIR)
	@echo "make: equivalence of $(PLACED_NETLIST) with the RTL, scan_en and test_mode at 0"
	@$(RUN_EQUIVALENCE_PLACE) $(SYNTH_DIR)/design.tcl $(SYNTH_DIR) $(PLACED_NETLIST) $(EQUIV_PLACE_DIR)/proof $(THREADS) equal \
	    > $(LOG_DIR)/equiv_place.log 2>&1; status=$$?; grep "^equiv-place: \(exit\|PASS\|FAIL\|[^ ]*: [0-9]* cells dropped\)" $(LOG_DIR)/equiv_place.log; \
	    [ $$status -eq 0 ] || { tail -5 $(LOG_DIR)/equiv_place.log; exit 1; }

# Show that the proof fails on a damaged copy: the D nets of two flops swapped
equiv-place-fault: $(PLACED_NETLIST) | $(LOG_DIR)
	@echo "make: equivalence of a copy with a $(EQUIV_PLACE_FAULT) fault, which must fail"
	@mkdir -p $(EQUIV_PLACE_DIR)
	@tclsh scripts/damage_netlist.tcl $(PLACED_NETLIST) $(EQUIV_PLACE_FAULT) $(EQUIV_PLACE_DIR)/damaged.v $(EQUIV_PLACE_DIR)/damaged.txt \
	    > $(LOG_DIR)/equiv_place_damage.log 2>&1 || { tail -5 $(LOG_DIR)/equiv_place_damage.log; exit 1; }
	@grep "^damage: .* swapped" $(LOG_DIR)/equiv_place_damage.log
	@$(RUN_EQUIVALENCE_PLACE) $(SYNTH_DIR)/design.tcl $(SYNTH_DIR) $(EQUIV_PLACE_DIR)/damaged.v $(EQUIV_PLACE_DIR)/fault $(THREADS) different \
	    > $(LOG_DIR)/equiv_place_fault.log 2>&1; status=$$?; grep "^equiv-place: \(exit\|PASS\|FAIL\|[^ ]*: [0-9]* cells dropped\)" $(LOG_DIR)/equiv_place_fault.log; \
	    [ $$status -eq 0 ] || { echo "make: the check missed the $(EQUIV_PLACE_FAULT) fault, see $(LOG_DIR)/equiv_place_fault.log"; exit 1; }
	@echo "make: the copy with a $(EQUIV_PLACE_FAULT) fault fails the check, as it must"

# ---------------------------------------------------------------- sign-off

# Judge the design and the bench
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(THREADS)

# Run the bench's lead rotation test with the block and the model at
# LA_DEPTH 3: a copy of the bench hands the bench's parameter LA_DEPTH,
# set to 3, to the block as well as to the model. The log must show depth 3
# and end with BENCH PASS
.PHONY: lead-depth3
lead-depth3:
	@tclsh scripts/sim_list.tcl $(DESIGN_JSON) $(LEAD_DEPTH3_DIR)/files.f
	@sed 's/^  bellis_xsch dut ($$/  bellis_xsch #(.LA_DEPTH(LA_DEPTH)) dut (/' tb/bellis_xsch_tb.sv > $(LEAD_DEPTH3_DIR)/bellis_xsch_tb.sv
	@[ "$$(grep -c '^  bellis_xsch #(.LA_DEPTH(LA_DEPTH)) dut ($$' $(LEAD_DEPTH3_DIR)/bellis_xsch_tb.sv)" = 1 ] \
	    || { echo "make: the block's instance of the bench was not found for the copy at LA_DEPTH 3"; exit 1; }
	@sed -i 's|^tb/bellis_xsch_tb.sv$$|$(LEAD_DEPTH3_DIR)/bellis_xsch_tb.sv|' $(LEAD_DEPTH3_DIR)/files.f
	@grep -qx '$(LEAD_DEPTH3_DIR)/bellis_xsch_tb.sv' $(LEAD_DEPTH3_DIR)/files.f \
	    || { echo "make: the bench's copy is not in $(LEAD_DEPTH3_DIR)/files.f"; exit 1; }
	@$(RUN_LEAD_DEPTH3) -f $(LEAD_DEPTH3_DIR)/files.f +test=lead_rotation +seed=13 +period_ns=1.024 \
	    > $(LEAD_DEPTH3_DIR)/lead_rotation.log 2>&1; status=$$?; \
	    grep "^BENCH\|^CHECK" $(LEAD_DEPTH3_DIR)/lead_rotation.log; \
	    [ $$status -eq 0 ] && grep -q "^BENCH parameters LA_DEPTH 3 " $(LEAD_DEPTH3_DIR)/lead_rotation.log \
	        && [ "$$(tail -1 $(LEAD_DEPTH3_DIR)/lead_rotation.log)" = "BENCH PASS" ] \
	        || { echo "make: the lead rotation run at LA_DEPTH 3 failed (status $$status), see $(LEAD_DEPTH3_DIR)/lead_rotation.log"; exit 1; }
	@echo "make: the lead rotation run passes at LA_DEPTH 3"

# Build the final layout and hand-off, run the own final checks and the
# whole sign-off, and list every verdict
# Each check runs even if another failed; a failed build leaves the checks
# unrun, and each is then listed as failed. Logs in build/signoff-own.
SIGNOFF_OWN_DIR = $(OWN_ROOT)/signoff-own
SIGNOFF_OWN_CHECKS = sim4 lead-depth3 measure measure-fault spares spares-fault flush flush-fault equiv-final equiv-final-fault views-check views-fault clock clock-fault \
    model-check model-fault sdc-views sdc-views-fault netlist-bench netlist-bench-fault
SIGNOFF_RUN = signoff run $(CONFIG) -j $(THREADS) --record
SIGNOFF_RELEASE_DIR = build/signoff-release
SIGNOFF_RELEASE_LOG = $(SIGNOFF_OWN_DIR)/signoff_release.log
SIGNOFF_LOG = $(SIGNOFF_OWN_DIR)/signoff_$(notdir $(basename $(CONFIG))).log

# Sign off the release at both grades
# The build, the hand-off and the own checks come first, with release 1.2's
# floorplan, which the faster grade's frozen pins and outline are held to;
# then the whole recorded sign-off at 1171.875 MHz and at 976.5625 MHz, and
# the run with the release bars at 1171.875 MHz, one after the other, since
# two do not fit the memory side by side. Everything runs to the end; the
# target fails if anything fails.
signoff:
	@status=0; \
	echo "make: build and own checks"; $(MAKE) --no-print-directory signoff-own THREADS=$(THREADS) || status=1; \
	echo "make: release 1.2's floorplan for the frozen pins and outline"; \
	$(MAKE) --no-print-directory release-1.2-pins THREADS=$(THREADS) > $(SIGNOFF_OWN_DIR)/release-1.2-pins.log 2>&1 \
	    && echo "PASS release-1.2-pins" >> $(SIGNOFF_OWN_DIR)/verdicts \
	    || { echo "FAIL release-1.2-pins: see $(SIGNOFF_OWN_DIR)/release-1.2-pins.log" >> $(SIGNOFF_OWN_DIR)/verdicts; status=1; }; \
	for config in $(CONFIG) $(BASE_CONFIG); do \
	    echo "make: whole sign-off of $$config"; $(MAKE) --no-print-directory signoff-whole CONFIG=$$config THREADS=$(THREADS) || status=1; \
	done; \
	echo "make: the release bars under $(CONFIG)"; $(MAKE) --no-print-directory signoff-release THREADS=$(THREADS) || status=1; \
	echo "make: verdicts in $(SIGNOFF_OWN_DIR)"; cat $(SIGNOFF_OWN_DIR)/verdicts; \
	exit $$status

# Sign off at the grade that CONFIG names: own checks, then the whole sign-off
signoff-one:
	@status=0; $(MAKE) --no-print-directory signoff-own THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-whole THREADS=$(THREADS) || status=1; \
	echo "make: verdicts"; cat $(SIGNOFF_OWN_DIR)/verdicts; exit $$status

# Build the final layout and hand-off, and run the own final checks
# Each check runs even if another failed; a failed build leaves the checks
# unrun, and each is then listed as failed. Logs and the verdicts in
# SIGNOFF_OWN_DIR.
signoff-own:
	@rm -rf $(SIGNOFF_OWN_DIR) && mkdir -p $(SIGNOFF_OWN_DIR)
	@built=1; echo "make: final layout and hand-off"; start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff THREADS=$(THREADS) > $(SIGNOFF_OWN_DIR)/handoff.log 2>&1 || built=0; \
	if [ $$built -eq 1 ]; then echo "PASS handoff ($$(( $$(date +%s) - start )) s)" > $(SIGNOFF_OWN_DIR)/verdicts; \
	else echo "FAIL handoff ($$(( $$(date +%s) - start )) s): see $(SIGNOFF_OWN_DIR)/handoff.log" > $(SIGNOFF_OWN_DIR)/verdicts; tail -20 $(SIGNOFF_OWN_DIR)/handoff.log; fi; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    if [ $$built -eq 0 ]; then echo "FAIL $$check: not run, the build failed" >> $(SIGNOFF_OWN_DIR)/verdicts; continue; fi; \
	    echo "make: own check $$check"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check THREADS=$(THREADS) > $(SIGNOFF_OWN_DIR)/$$check.log 2>&1; \
	    then echo "PASS $$check ($$(( $$(date +%s) - start )) s)" >> $(SIGNOFF_OWN_DIR)/verdicts; \
	    else echo "FAIL $$check ($$(( $$(date +%s) - start )) s): see $(SIGNOFF_OWN_DIR)/$$check.log" >> $(SIGNOFF_OWN_DIR)/verdicts; fi; \
	done; \
	! grep -q "^FAIL" $(SIGNOFF_OWN_DIR)/verdicts

# Run the whole sign-off at the grade that CONFIG names, after signoff-own
# Its verdict line joins the verdicts; it is not run if the hand-off
# failed.
signoff-whole:
	@if ! grep -q "^PASS handoff" $(SIGNOFF_OWN_DIR)/verdicts 2>/dev/null; then \
	    echo "FAIL signoff: not run, the build failed or signoff-own was not run" >> $(SIGNOFF_OWN_DIR)/verdicts; exit 1; fi
	@echo "make: whole sign-off: $(SIGNOFF_RUN)"; \
	start=$$(date +%s); $(SIGNOFF_RUN) > $(SIGNOFF_LOG) 2>&1; \
	verdict=$$(tail -1 $(SIGNOFF_LOG)); took=$$(( $$(date +%s) - start )); \
	case "$$verdict" in "SIGNOFF PASS"*) echo "PASS signoff $(CONFIG) ($$took s): $$verdict" >> $(SIGNOFF_OWN_DIR)/verdicts;; \
	    *) echo "FAIL signoff $(CONFIG) ($$took s): $$verdict" >> $(SIGNOFF_OWN_DIR)/verdicts; exit 1;; esac

# Run the whole sign-off at the grade that CONFIG names with the release
# bars, after its recorded run: an open item fails, and the record check
# compares the figures with the runs/signoff.csv that the recorded run
# wrote. Sign-off refuses --record and --release in one run.
signoff-release:
	@if ! grep -q "^PASS signoff $(CONFIG) " $(SIGNOFF_OWN_DIR)/verdicts 2>/dev/null; then \
	    echo "FAIL signoff-release: not run, the recorded run of $(CONFIG) did not pass" >> $(SIGNOFF_OWN_DIR)/verdicts; exit 1; fi
	@echo "make: release run: signoff run $(CONFIG) -j $(THREADS) --release --out $(SIGNOFF_RELEASE_DIR)"; \
	start=$$(date +%s); signoff run $(CONFIG) -j $(THREADS) --release --out $(SIGNOFF_RELEASE_DIR) > $(SIGNOFF_RELEASE_LOG) 2>&1; \
	verdict=$$(tail -1 $(SIGNOFF_RELEASE_LOG)); took=$$(( $$(date +%s) - start )); \
	case "$$verdict" in "SIGNOFF PASS"*) echo "PASS signoff-release $(CONFIG) ($$took s): $$verdict" >> $(SIGNOFF_OWN_DIR)/verdicts;; \
	    *) echo "FAIL signoff-release $(CONFIG) ($$took s): $$verdict" >> $(SIGNOFF_OWN_DIR)/verdicts; exit 1;; esac

# Run what CI runs
ci: signoff-bench sim4 lead-depth3 synth place early equiv-place check check-fault equiv-place-fault

clean:
	rm -rf $(BUILD_DIR) $(EARLY_DIR) $(FLUSH_DIR) $(EQUIV_FINAL_DIR) $(SIGNOFF_OWN_DIR)

# ---------------------------------------------------------------- release 1.2's floorplan

# Build release 1.2's floorplan with pins from its own commit
# The faster grade's [frozen] table holds the pins, their order and the
# outline to it. The checkout is a worktree of this repository under
# build/, made again only when it is missing or at another commit; its own
# make then rebuilds what its stamps ask for.
RELEASE_1_2_COMMIT = 4de84c5064d129cbbce4aa4d11c938b675ff4556
RELEASE_1_2_DIR = build/release-1.2/checkout
.PHONY: release-1.2-pins
release-1.2-pins:
	@if [ "$$(git -C $(RELEASE_1_2_DIR) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_2_COMMIT)" ]; then \
	    rm -rf $(RELEASE_1_2_DIR); git worktree prune; \
	    git worktree add --detach $(RELEASE_1_2_DIR) $(RELEASE_1_2_COMMIT) || exit 1; fi
	@echo "make: release 1.2's floorplan with pins in $(RELEASE_1_2_DIR)"
	@env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_2_DIR) ECO=0 build/flow/results/3_pins.odb THREADS=$(THREADS)
	@ls -l $(RELEASE_1_2_DIR)/build/flow/results/3_pins.def

# ---------------------------------------------------------------- gate-level LEAD_HOLD check

# Run the bench's check L1 (LEAD_HOLD written and read back) on a layout
# netlist in place of the RTL: a flat netlist of the block written without
# fill cells, with the kit's cell models, the memory models of tb/macros and
# the model and bench of this checkout. The fault check runs it on a copy
# of the netlist whose LEAD_HOLD register has its D pin tied low
# (scripts/damage_netlist.tcl, kind lead_hold), and must fail in check L1.
NETLIST_BENCH ?= $(RESULTS_DIR)/final.v
NETLIST_BENCH_ARGS = +test=lead_hold_register +seed=12 +period_ns=1.024
NETLIST_BENCH_PASS_DIR = $(NETLIST_BENCH_DIR)/pass
NETLIST_BENCH_FAULT_DIR = $(NETLIST_BENCH_DIR)/fault
.PHONY: netlist-bench netlist-bench-fault

netlist-bench:
	@echo "make: bench check L1 on $(NETLIST_BENCH)"
	@tclsh scripts/netlist_bench_inputs.tcl $(NETLIST_BENCH) . $(NETLIST_BENCH_PASS_DIR) $(FLUSH_CELLS)
	@start=$$(date +%s); $(RUN_NETLIST_BENCH) -f $(NETLIST_BENCH_PASS_DIR)/files.f $(NETLIST_BENCH_ARGS) \
	    > $(NETLIST_BENCH_PASS_DIR)/bench.log 2>&1; status=$$?; \
	    grep "^BENCH\|^CHECK" $(NETLIST_BENCH_PASS_DIR)/bench.log; \
	    echo "make: the run took $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(NETLIST_BENCH_PASS_DIR)/bench.log \
	        && grep -q "^CHECK L1 pass" $(NETLIST_BENCH_PASS_DIR)/bench.log \
	        && ! grep -q "BENCH FAIL" $(NETLIST_BENCH_PASS_DIR)/bench.log \
	        || { echo "make: check L1 failed on $(NETLIST_BENCH) (status $$status), see $(NETLIST_BENCH_PASS_DIR)/bench.log"; exit 1; }
	@echo "make: check L1 passes on $(NETLIST_BENCH)"

netlist-bench-fault:
	@mkdir -p $(NETLIST_BENCH_FAULT_DIR)
	@tclsh scripts/damage_netlist.tcl $(NETLIST_BENCH) lead_hold $(NETLIST_BENCH_FAULT_DIR)/damaged.v $(NETLIST_BENCH_FAULT_DIR)/damaged.txt \
	    > $(NETLIST_BENCH_FAULT_DIR)/damage.log 2>&1 || { tail -5 $(NETLIST_BENCH_FAULT_DIR)/damage.log; exit 1; }
	@grep "^damage: " $(NETLIST_BENCH_FAULT_DIR)/damage.log
	@echo "make: bench check L1 on $(NETLIST_BENCH_FAULT_DIR)/damaged.v, which must fail"
	@tclsh scripts/netlist_bench_inputs.tcl $(NETLIST_BENCH_FAULT_DIR)/damaged.v . $(NETLIST_BENCH_FAULT_DIR) $(FLUSH_CELLS)
	@start=$$(date +%s); if $(RUN_NETLIST_BENCH) -f $(NETLIST_BENCH_FAULT_DIR)/files.f $(NETLIST_BENCH_ARGS) \
	    > $(NETLIST_BENCH_FAULT_DIR)/bench.log 2>&1; then echo "make: the run ended without error"; fi; \
	    grep "^BENCH\|^CHECK" $(NETLIST_BENCH_FAULT_DIR)/bench.log; \
	    echo "make: the run took $$(( $$(date +%s) - start )) s"
	@if grep -q "BENCH PASS" $(NETLIST_BENCH_FAULT_DIR)/bench.log; then echo "make: check L1 passed with the LEAD_HOLD register tied low"; exit 1; fi
	@grep -q "^BENCH FAIL .*during check L1" $(NETLIST_BENCH_FAULT_DIR)/bench.log \
	    || { echo "make: the run did not fail in check L1, see $(NETLIST_BENCH_FAULT_DIR)/bench.log"; exit 1; }
	@echo "make: check L1 fails with the LEAD_HOLD register tied low, as it must"
