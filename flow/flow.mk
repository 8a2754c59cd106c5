# Didim-PBR layout flow

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD))/orfs \
    BUILD_DIR=$(abspath $(BUILD)) OUTLINE_FILE=$(abspath $(OUTLINE)) NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(FLOW_TOOL_VARS)
FLOW_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN_NAME)/base
FLOW_LOGS = $(BUILD)/orfs/logs/asap7/$(DESIGN_NAME)/base
FLOW_REPORTS = $(BUILD)/orfs/reports/asap7/$(DESIGN_NAME)/base
FLOW_LEFS = $(SYNTH_LEFS)

# Starting utilization and outline shape; the outline is frozen in flow/outline.mk since RTL freeze
CORE_UTILIZATION_TARGET = 0.54
CORE_ASPECT = 1.6
OUTLINE ?= flow/outline.mk

export FLOW_DIR = $(CURDIR)/flow
export SYNTH_INSTANCES = $(abspath $(BUILD))/synth/instances.tsv

FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
FLOORPLAN_SCRIPTS = flow/config.mk flow/flow.mk flow/outline.tcl flow/geometry.tcl flow/pins.tcl flow/macros.tcl \
    flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl flow/check_constraints.tcl flow/check_macros.tcl flow/check_supplies.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/check_placed.tcl flow/spares.tcl flow/place_repair.tcl flow/export.tcl flow/timing.tcl \
    constraints/func.sdc constraints/shift.sdc

# Floorplan: outline, pins, macros, taps, power grid and scan flops
.PHONY: floorplan
floorplan: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb

$(FLOORPLAN_DIR)/inputs.sha: FORCE $(SYNTH_DIR)/$(DESIGN_NAME).v
	@flow/stamp.sh $@ "$(CORE_UTILIZATION_TARGET) $(CORE_ASPECT) $(OUTLINE) $(SYNTH_DONT_USE) $(FLOW_TOOL_VARS)" \
	    $(SYNTH_DIR)/$(DESIGN_NAME).v $(SYNTH_DIR)/$(DESIGN_NAME).sdc $(SYNTH_INSTANCES) $(FLOORPLAN_SCRIPTS) \
	    $(filter-out $(BUILD)/%,$(OUTLINE))

$(FLOORPLAN_DIR)/$(DESIGN_NAME).odb: $(FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan: outline from $(SYNTH_DIR)/$(DESIGN_NAME).v"
	$(if $(filter $(BUILD)/%,$(OUTLINE)),FLOW_LEFS="$(FLOW_LEFS)" DESIGN_NAME=$(DESIGN_NAME) \
	    CORE_UTILIZATION_TARGET=$(CORE_UTILIZATION_TARGET) CORE_ASPECT=$(CORE_ASPECT) \
	    OUTLINE_NETLIST=$(SYNTH_DIR)/$(DESIGN_NAME).v OUTLINE_FILE=$(OUTLINE) \
	    $(PNR) flow/outline.tcl > $(FLOORPLAN_DIR)/outline.log 2>&1 || { cat $(FLOORPLAN_DIR)/outline.log; exit 1; })
	@grep "^outline:" $(FLOORPLAN_DIR)/outline.log || true
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/$(DESIGN_NAME).sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	    do-2_floorplan do-2_floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# Placement: rough placement and scan stitching, timing-driven global placement, repair and legalization
.PHONY: place
place: $(PLACE_DIR)/$(DESIGN_NAME).def

$(PLACE_DIR)/inputs.sha: FORCE $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
	@flow/stamp.sh $@ "$(SYNTH_DONT_USE) $(FLOW_TOOL_VARS)" $(FLOORPLAN_DIR)/inputs.sha $(PLACE_SCRIPTS)

$(PLACE_DIR)/$(DESIGN_NAME).def: $(PLACE_DIR)/inputs.sha
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	    do-3_place do-3_place.sdc
	mkdir -p $(PLACE_DIR)
	@echo "place: writing the DEF, the netlist and the timing of both modes"
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(SS_LIBS) $(MACRO_LIBS)" DESIGN_NAME=$(DESIGN_NAME) \
	    PLACED_DB=$(FLOW_RESULTS)/3_place.odb PLACE_DIR=$(PLACE_DIR) \
	    $(PNR) flow/export.tcl > $(PLACE_DIR)/export.log 2>&1 || { tail -20 $(PLACE_DIR)/export.log; exit 1; }
	for mode in func shift flow; do \
	    FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(SS_LIBS) $(MACRO_LIBS)" TIMING_MODE=$$mode \
	        PLACED_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def PLACE_DIR=$(PLACE_DIR) \
	        $(PNR) flow/timing.tcl > $(PLACE_DIR)/timing_$$mode.log 2>&1 || { tail -20 $(PLACE_DIR)/timing_$$mode.log; exit 1; }; \
	    grep "^timing:" $(PLACE_DIR)/timing_$$mode.log; \
	done

# Credit loop paths of the placed design, by ideal clocks: LOOP_DEF picks another placement
LOOP_DEF ?= $(PLACE_DIR)/$(DESIGN_NAME).def
.PHONY: loop
loop:
	@test -f $(LOOP_DEF) || { echo "loop: FAIL no placement at $(LOOP_DEF)"; exit 1; }
	mkdir -p $(PLACE_DIR)
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(SS_LIBS) $(MACRO_LIBS)" PLACED_DEF=$(LOOP_DEF) \
	    LOOP_REPORT=$(PLACE_DIR)/loop.rpt $(PNR) flow/loop_paths.tcl > $(PLACE_DIR)/loop.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/loop.log; exit 1; }
	@grep "^loop:" $(PLACE_DIR)/loop.log

# Early sign-off of the placed design
.PHONY: early
early: $(PLACE_DIR)/$(DESIGN_NAME).def
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --early $< --out $(BUILD)/signoff/early

# Floorplan and scan targets of the placed design, and the check's own failing case
.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(PLACE_DIR)/$(DESIGN_NAME).def
	FLOW_LEFS="$(FLOW_LEFS)" PLACED_DEF=$< SYNTH_INSTANCES=$(SYNTH_INSTANCES) \
	    $(PNR) scripts/check_floorplan.tcl

check-floorplan-fault: $(PLACE_DIR)/$(DESIGN_NAME).def
	@echo "check-floorplan-fault: the check must fail on tests/cases/floorplan/misplaced.tcl"
	FLOW_LEFS="$(FLOW_LEFS)" PLACED_DEF=$< SYNTH_INSTANCES=$(SYNTH_INSTANCES) \
	    FLOORPLAN_FAULT=tests/cases/floorplan/misplaced.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(PLACE_DIR)/check_fault.log 2>&1; test $$? -eq 1
	grep "^check: FAIL" $(PLACE_DIR)/check_fault.log
	grep -q "is R0, not MY" $(PLACE_DIR)/check_fault.log
	grep -q "pc0_valid is on the west edge" $(PLACE_DIR)/check_fault.log
	grep -q "chain 3 breaks" $(PLACE_DIR)/check_fault.log
	@echo "check-floorplan-fault: the check failed on all three faults, as it must"

# The placed netlist comes with the DEF
$(PLACE_DIR)/$(DESIGN_NAME).v: $(PLACE_DIR)/$(DESIGN_NAME).def ;

# Clock tree, routing and final stages run as a flow variant of their own, so that a new placement
# does not remove them, and each stage's database is kept in its folder.
LAYOUT_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/layout.mk FLOW_VARIANT=layout
LAYOUT_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN_NAME)/layout
LAYOUT_LOGS = $(BUILD)/orfs/logs/asap7/$(DESIGN_NAME)/layout
LAYOUT_REPORTS = $(BUILD)/orfs/reports/asap7/$(DESIGN_NAME)/layout
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
FINAL_DIR = $(BUILD)/final
CTS_SCRIPTS = flow/layout.mk flow/pin_access.tcl flow/cts.tcl flow/trunk.tcl flow/cts_repair.tcl flow/corner_repair.tcl \
    flow/scan_reorder.tcl $(HOLD_REPAIR_TCL) constraints/func.sdc constraints/flow.sdc constraints/shift.sdc
ROUTE_SCRIPTS = flow/route.tcl flow/route_report.tcl
ECO_DIR = $(BUILD)/eco
ECO_SCRIPTS = flow/eco.tcl flow/corner_repair.tcl flow/final.tcl constraints/func.sdc constraints/shift.sdc $(ROUTED_REPAIR_TCL) \
    $(HOLD_REPAIR_TCL)

# Clock tree: gates placed, SRAM clocks off the tree, trees built, SRAM clocks on the register tree, repair
.PHONY: cts
cts: $(CTS_DIR)/$(DESIGN_NAME).odb

$(CTS_DIR)/inputs.sha: FORCE $(PLACE_DIR)/$(DESIGN_NAME).def
	@flow/stamp.sh $@ "$(SYNTH_DONT_USE) $(FLOW_TOOL_VARS)" $(PLACE_DIR)/inputs.sha $(CTS_SCRIPTS)

$(CTS_DIR)/$(DESIGN_NAME).odb: $(CTS_DIR)/inputs.sha
	rm -rf $(LAYOUT_RESULTS) $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT_ORFS) do-4_1_cts do-4_cts
	@grep -h "^cts:" $(LAYOUT_LOGS)/4_1_cts.log
	cp $(LAYOUT_RESULTS)/4_cts.odb $@

# Global route with repair by corner; detailed routing starts only from a global route without overflow
.PHONY: grt route
grt: $(ROUTE_DIR)/$(DESIGN_NAME)_global.odb
route: $(FINAL_DIR)/$(DESIGN_NAME).def

$(ROUTE_DIR)/inputs.sha: FORCE $(CTS_DIR)/$(DESIGN_NAME).odb
	@flow/stamp.sh $@ "$(SYNTH_DONT_USE) $(FLOW_TOOL_VARS)" $(CTS_DIR)/inputs.sha $(ROUTE_SCRIPTS)

$(ROUTE_DIR)/$(DESIGN_NAME)_global.odb: $(ROUTE_DIR)/inputs.sha
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_* $(LAYOUT_REPORTS)/congestion*
	mkdir -p $(ROUTE_DIR)
	$(LAYOUT_ORFS) do-5_1_grt
	@grep -h "^grt:" $(LAYOUT_LOGS)/5_1_grt.log
	cp $(LAYOUT_RESULTS)/5_1_grt.odb $@

# Detailed route, saved before the repair
.PHONY: droute eco
droute: $(ROUTE_DIR)/$(DESIGN_NAME).odb
eco: $(ECO_DIR)/$(DESIGN_NAME).odb

$(ROUTE_DIR)/$(DESIGN_NAME).odb: $(ROUTE_DIR)/$(DESIGN_NAME)_global.odb
	$(LAYOUT_ORFS) do-5_2_route
	cp $(LAYOUT_RESULTS)/5_2_route.odb $@

# Repair on the extracted routed layout, restarting from the saved detailed route
$(ECO_DIR)/inputs.sha: FORCE $(ROUTE_DIR)/$(DESIGN_NAME).odb
	@flow/stamp.sh $@ "$(SYNTH_DONT_USE) $(FLOW_TOOL_VARS) $(REPAIR_AREA_PER_PERIOD)" $(ROUTE_DIR)/inputs.sha $(ECO_SCRIPTS)

$(ECO_DIR)/$(DESIGN_NAME).odb: $(ECO_DIR)/inputs.sha
	rm -f $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route* $(LAYOUT_RESULTS)/6_*
	cp $(ROUTE_DIR)/$(DESIGN_NAME).odb $(LAYOUT_RESULTS)/5_2_route.odb
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco > /dev/null
	@grep -h "^eco" $(LAYOUT_LOGS)/5_2_eco.log
	mkdir -p $(ECO_DIR)
	cp $(LAYOUT_RESULTS)/5_2_route.odb $@

# Power recovery, hold recovery and the routed hold repair after them, from the repaired route
RECOVER_DIR = $(BUILD)/recover
RECOVER_SCRIPTS = flow/recover.tcl flow/recover.mk flow/corner_repair.tcl flow/layout.mk constraints/func.sdc constraints/shift.sdc \
    $(ROUTED_REPAIR_TCL) $(HOLD_REPAIR_TCL)
ROUTED_DB = $(RECOVER_DIR)/$(DESIGN_NAME).odb

.PHONY: recover
recover: $(ROUTED_DB)

$(RECOVER_DIR)/inputs.sha: FORCE $(ECO_DIR)/$(DESIGN_NAME).odb
	@flow/stamp.sh $@ "$(SYNTH_DONT_USE) $(FLOW_TOOL_VARS) $(REPAIR_AREA_PER_PERIOD)" $(ECO_DIR)/inputs.sha $(RECOVER_SCRIPTS)

$(ROUTED_DB): $(RECOVER_DIR)/inputs.sha
	rm -f $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route* $(LAYOUT_RESULTS)/6_*
	cp $(ECO_DIR)/$(DESIGN_NAME).odb $(LAYOUT_RESULTS)/5_2_route.odb
	mkdir -p $(RECOVER_DIR)
	RECOVER_LOG=$(abspath $(RECOVER_DIR))/recover.log \
	    $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/recover.tcl RUN_LOG_NAME_STEM=5_2_recover > /dev/null
	@grep -h "^recover" $(LAYOUT_LOGS)/5_2_recover.log
	cp $(LAYOUT_RESULTS)/5_2_route.odb $@

# Fill cells, final report and GDS merge
.PHONY: final
final: $(FINAL_DIR)/$(DESIGN_NAME).def

$(FINAL_DIR)/$(DESIGN_NAME).def: $(ROUTED_DB)
	cp $< $(LAYOUT_RESULTS)/5_2_route.odb
	$(LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(LAYOUT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN_NAME).v
	cp $(LAYOUT_RESULTS)/6_final.odb $(FINAL_DIR)/$(DESIGN_NAME).odb
	cp $(LAYOUT_RESULTS)/6_final.def $@

# Clock report of the routed layout at each corner, and the report's own failing case
FF_LIBS = $(subst _SS_,_FF_,$(SS_LIBS))
CLOCK_REPORT = FLOW_LEFS="$(FLOW_LEFS)" ROUTED_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def $(PNR) scripts/clock_report.tcl

.PHONY: clock-report clock-report-fault
clock-report: $(FINAL_DIR)/$(DESIGN_NAME).def
	rm -f $(FINAL_DIR)/clock_latency*.csv
	@status=0; \
	CLOCK_CORNER=slow FLOW_LIBS="$(SS_LIBS) $(MACRO_LIBS)" CLOCK_DIR=$(FINAL_DIR) $(CLOCK_REPORT) \
	    > $(FINAL_DIR)/clock_slow.log 2>&1 || status=1; \
	grep "^clock:" $(FINAL_DIR)/clock_slow.log; \
	CLOCK_CORNER=fast FLOW_LIBS="$(FF_LIBS) $(MACRO_LIBS)" CLOCK_DIR=$(FINAL_DIR) $(CLOCK_REPORT) \
	    > $(FINAL_DIR)/clock_fast.log 2>&1 || status=1; \
	grep "^clock:" $(FINAL_DIR)/clock_fast.log; \
	{ cat $(FINAL_DIR)/clock_latency_slow.csv && tail -n +2 $(FINAL_DIR)/clock_latency_fast.csv; } \
	    > $(FINAL_DIR)/clock_latency.csv || status=1; \
	exit $$status

clock-report-fault: $(FINAL_DIR)/$(DESIGN_NAME).def
	@echo "clock-report-fault: the report must fail on tests/cases/clock/tight_limits.tcl"
	CLOCK_CORNER=fast FLOW_LIBS="$(FF_LIBS) $(MACRO_LIBS)" CLOCK_DIR=$(BUILD)/clock_fault \
	    CLOCK_LIMITS=tests/cases/clock/tight_limits.tcl $(CLOCK_REPORT) > $(FINAL_DIR)/clock_fault.log 2>&1; \
	    test $$? -eq 1
	grep "^clock: FAIL" $(FINAL_DIR)/clock_fault.log
	grep "insertion delay .* over the limit of 100.0 ps" $(FINAL_DIR)/clock_fault.log
	@echo "clock-report-fault: the report failed on the tightened insertion limit, as it must"

# Routed timing of each mode, one corner a session
.PHONY: views
views: $(FINAL_DIR)/$(DESIGN_NAME).def
	for corner in slow fast; do \
	    libs="$(SS_LIBS) $(MACRO_LIBS)"; [ $$corner = fast ] && libs="$(FF_LIBS) $(MACRO_LIBS)"; \
	    for mode in func shift; do \
	        FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$$libs" TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	            ROUTED_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def FINAL_DIR=$(FINAL_DIR) \
	            $(PNR) flow/views.tcl > $(FINAL_DIR)/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(FINAL_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	        grep "^views:" $(FINAL_DIR)/views_$${mode}_$$corner.log; \
	    done; \
	done

# Run a script in the layout flow's setting: make layout-run SCRIPT=file.tcl
.PHONY: layout-run
layout-run:
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT)))

# Picture of the routed layout
.PHONY: picture
picture: doc/layout.png

doc/layout.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" LAYOUT_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl

# Floorplan picture: macros, clock regions and the clock trunk
.PHONY: floorplan-picture
floorplan-picture: doc/floorplan.png

doc/floorplan.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/floorplan_picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" LAYOUT_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/floorplan_picture.tcl

# Hand-off views of the routed layout
include flow/handoff.mk

# Release 1.3's floorplan for the frozen check
include flow/baseline.mk
