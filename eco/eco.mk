# Didim-PBR functional ECO on the routed layout
#
# The layout is rebuilt by the flow, then changed here: the patched RTL is synthesized, its changed cones
# are found in the routed netlist, and the layout script applies them with every other cell locked.
# An ECO named N keeps its RTL and testbench patches in eco/N/*.patch, its settings in eco/N/settings.mk
# and its sign-off configuration in signoff/didim_pbr_N.toml (with a [frozen] table against the routed
# DEF, build/final/didim_pbr.def). Its settings give:
#   ECO_REGISTERS        registers whose next state or clock enable the change reaches (patterns)
#   ECO_CLOCK_NEIGHBOUR  a register whose clock leaf the ECO's new registers join
#   ECO_SPARE_TARGETS    gates that may take spare cells, within ECO_SPARE_RADIUS um of their place
#   ECO_EXCEPT_FAULT     one name under the configuration's [frozen] except, dropped by eco-except-fault
# A metal-only ECO sets ECO_METAL = 1 and gives its edits in eco/N/edits.tcl, made on the filled layout.
# ECO 1 (release 1.1) was made with new cells on release 1.0, and ECO 2 (release 1.3) in metal on release
# 1.2. Their patches are part of the RTL, testbench and reference model since releases 1.2 and 2.0. Name the ECO on
# the command line: make eco-layout ECO_NAME=N.

ECO_NAME ?=
ECO_HOME = eco/$(ECO_NAME)
-include $(ECO_HOME)/settings.mk
ECO_CONFIG = signoff/$(DESIGN_NAME)_$(ECO_NAME).toml
ECO_BUILD = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_HOME)/*.patch))
ECO_BASE_FILES = $(sort $(wildcard rtl/*.v tb/*.sv model/*.sv sim/*.f sim/models/*.v))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_FINAL_DIR = $(ECO_BUILD)/final
ECO_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN_NAME)/$(ECO_NAME)
ECO_LOGS = $(BUILD)/orfs/logs/asap7/$(DESIGN_NAME)/$(ECO_NAME)
ECO_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/layout.mk FLOW_VARIANT=$(ECO_NAME)
ECO_SPARE_RADIUS ?= 120
ECO_PREFIX = $(ECO_NAME)_
ECO_LIBS = $(SS_LIBS) $(MACRO_LIBS)

.PHONY: eco-src eco-synth eco-patch eco-layout
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/synth.done
eco-patch: $(ECO_BUILD)/edits.json
eco-layout: $(ECO_FINAL_DIR)/$(DESIGN_NAME).def

# Apply the patches to a copy of the RTL, testbench and reference model
$(ECO_BUILD)/src.sha: FORCE
	@flow/stamp.sh $@ "" $(ECO_BASE_FILES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in $(ECO_HOME)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco-src: applying $$patch"; \
	    patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL with the layout's settings
$(ECO_BUILD)/synth.done: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"
	@cmp -s $(ECO_SYNTH_DIR)/inputs.sha $@ || cp $(ECO_SYNTH_DIR)/inputs.sha $@

# Find the changed cones and the routed nets that already carry their inputs
$(ECO_BUILD)/patch.sha: FORCE $(ECO_BUILD)/synth.done $(FINAL_DIR)/$(DESIGN_NAME).def
	@flow/stamp.sh $@ "$(ECO_LIBS) $(ECO_REGISTERS)" $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/$(DESIGN_NAME).v \
	    $(FINAL_DIR)/$(DESIGN_NAME).def \
	    eco/netlist_patch.py

$(ECO_BUILD)/edits.json: $(ECO_BUILD)/patch.sha
	python3 eco/netlist_patch.py --new $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v --old $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	    $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --register ,$(ECO_REGISTERS)) --prefix $(ECO_PREFIX) --out $@ \
	    > $(ECO_BUILD)/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch.log; exit 1; }
	@grep -v "^patch:   " $(ECO_BUILD)/patch.log

ifeq ($(ECO_METAL),1)
# A metal-only ECO (ECO_METAL = 1) rewires spare cells and the dead gates of the changed cones on the filled
# layout, as its edits file lists them. Every cell keeps its master and place, fill included, and only the
# touched nets are routed again. The feasibility run makes the same edits on placement estimates and routes
# nothing, so that the nets' spans and transitions are known before the layout changes.
ECO_EDITS = $(ECO_HOME)/edits.tcl
ECO_METAL_RUN = ECO_START=6_0_start.odb ECO_EDITS=$(abspath $(ECO_EDITS)) \
    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl

$(ECO_BUILD)/metal.sha: FORCE $(FINAL_DIR)/$(DESIGN_NAME).def
	@flow/stamp.sh $@ "$(FLOW_TOOL_VARS)" $(ECO_EDITS) $(FINAL_DIR)/$(DESIGN_NAME).odb eco/metal_eco.tcl \
	    flow/corner_repair.tcl flow/layout.mk constraints/func.sdc constraints/flow.sdc

.PHONY: eco-feasibility
eco-feasibility: $(ECO_BUILD)/feasibility.log

$(ECO_BUILD)/feasibility.log: $(ECO_BUILD)/metal.sha
	rm -rf $(ECO_RESULTS)_feasibility $(ECO_LOGS)_feasibility
	mkdir -p $(ECO_RESULTS)_feasibility
	cp $(FINAL_DIR)/$(DESIGN_NAME).odb $(ECO_RESULTS)_feasibility/6_0_start.odb
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)_feasibility/
	ECO_ROUTE=0 ECO_LOG=$(abspath $@).tmp ECO_NETS=$(abspath $(ECO_BUILD))/feasibility_nets.txt \
	    $(ECO_METAL_RUN) FLOW_VARIANT=$(ECO_NAME)_feasibility RUN_LOG_NAME_STEM=feasibility > /dev/null
	mv $@.tmp $@
	@grep "^net " $@

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/metal.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(FINAL_DIR)/$(DESIGN_NAME).odb $(ECO_RESULTS)/6_0_start.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	ECO_ROUTE=1 ECO_LOG=$(abspath $(ECO_BUILD))/layout.log ECO_NETS=$(abspath $(ECO_BUILD))/nets.txt \
	    $(ECO_METAL_RUN) RUN_LOG_NAME_STEM=6_0_$(ECO_NAME) > /dev/null
	@grep -h "^eco" $(ECO_LOGS)/6_0_$(ECO_NAME).log
	cp $(ECO_RESULTS)/6_1_fill.odb $@

$(ECO_FINAL_DIR)/$(DESIGN_NAME).def: $(ECO_BUILD)/route.odb
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(DESIGN_NAME).v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb
	cp $(ECO_RESULTS)/6_final.def $@

else
# Apply the patch to the repaired route, then fill, report and stream GDS as the flow does
$(ECO_BUILD)/layout.sha: FORCE $(ECO_BUILD)/edits.json $(ROUTED_DB)
	@flow/stamp.sh $@ "$(ECO_CLOCK_NEIGHBOUR) $(ECO_SPARE_TARGETS) $(ECO_SPARE_RADIUS) $(FLOW_TOOL_VARS)" \
	    $(ECO_BUILD)/edits.json $(RECOVER_DIR)/inputs.sha eco/eco_layout.tcl flow/corner_repair.tcl flow/layout.mk

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(ROUTED_DB) $(ECO_RESULTS)/5_2_route.odb
	cp $(LAYOUT_RESULTS)/*.sdc $(ECO_RESULTS)/
	ECO_EDITS=$(abspath $(ECO_BUILD)/edits.tcl) ECO_LOG=$(abspath $(ECO_BUILD)/layout.log) \
	    ECO_NETS=$(abspath $(ECO_BUILD)/nets.txt) ECO_CLOCK_NEIGHBOUR='$(ECO_CLOCK_NEIGHBOUR)' \
	    ECO_SPARE_RADIUS=$(ECO_SPARE_RADIUS) ECO_SPARE_TARGETS='$(ECO_SPARE_TARGETS)' \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_2_$(ECO_NAME) > /dev/null
	@grep -h "^eco" $(ECO_LOGS)/5_2_$(ECO_NAME).log
	cp $(ECO_RESULTS)/5_2_route.odb $@

$(ECO_FINAL_DIR)/$(DESIGN_NAME).def: $(ECO_BUILD)/route.odb
	cp $< $(ECO_RESULTS)/5_2_route.odb
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(DESIGN_NAME).v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb
	cp $(ECO_RESULTS)/6_final.def $@

endif

# The project's own checks on the ECO layout, each with its failing case, in a build folder of their own.
# The layout and netlist files are marked old, so that no stage of either flow runs for them. The synthesis
# stamp holds the thread count, so the checks never ask for the ECO layout as a prerequisite.
ECO_CHECKS_BUILD = $(ECO_BUILD)/checks
ECO_CHECK_TARGETS = clock-report clock-report-fault scan-flush scan-flush-fault xcheck-netlist xcheck-netlist-fault \
    utilization utilization-fault slvt-share slvt-share-fault gated-share gated-share-fault cell-breakdown \
    cell-breakdown-fault check-floorplan check-floorplan-fault
# The ECO layout keeps the layout's synthesized netlist, with the patch's cells on top, so the checks that
# compare with synthesis read that one. The floorplan check reads a placed view of the ECO layout,
# without fill, decap and signal wires.
ECO_CHECK = $(MAKE) --no-print-directory BUILD=$(ECO_CHECKS_BUILD) FINAL_DIR=$(ECO_FINAL_DIR) \
    SYNTH_DIR=$(SYNTH_DIR) NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_NAME).v PLACE_DIR=$(ECO_CHECKS_BUILD)/place \
    SYNTH_INSTANCES=$(abspath $(SYNTH_DIR))/instances.tsv \
    -o $(ECO_FINAL_DIR)/$(DESIGN_NAME).def -o $(SYNTH_DIR)/$(DESIGN_NAME).v \
    -o $(ECO_CHECKS_BUILD)/place/$(DESIGN_NAME).def

.PHONY: eco-checks
eco-checks:
	@test -f $(ECO_FINAL_DIR)/$(DESIGN_NAME).def || { echo "eco-checks: no ECO layout, run make eco-layout first"; exit 1; }
	mkdir -p $(ECO_CHECKS_BUILD)/place
	ROUTED_DB=$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb PLACED_VIEW=$(ECO_CHECKS_BUILD)/place/$(DESIGN_NAME).def \
	    $(PNR) eco/placed_view.tcl > $(ECO_CHECKS_BUILD)/placed_view.log 2>&1 \
	    || { tail -20 $(ECO_CHECKS_BUILD)/placed_view.log; exit 1; }
	@grep "^placed-view:" $(ECO_CHECKS_BUILD)/placed_view.log
	@status=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	    if $(ECO_CHECK) $$target > $(ECO_CHECKS_BUILD)/make_$$target.log 2>&1; then \
	        echo "eco-checks: $$target passed"; \
	    else \
	        echo "eco-checks: $$target FAILED, see $(ECO_CHECKS_BUILD)/make_$$target.log"; status=1; \
	    fi; \
	done; \
	exit $$status

# The four-state reset check on the patched RTL, with its failing case, and the hand-off views of the
# ECO layout, each in a folder of their own
.PHONY: eco-xcheck eco-handoff eco-port-edges
eco-xcheck: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory xcheck xcheck-fault XCHECK_ROOT=$(ECO_SRC) XCHECK_DIR=$(ECO_BUILD)/xcheck

eco-handoff:
	@test -f $(ECO_FINAL_DIR)/$(DESIGN_NAME).def || { echo "eco-handoff: no ECO layout, run make eco-layout first"; exit 1; }
	$(MAKE) --no-print-directory handoff handoff-fault HANDOFF_SOURCE=$(ECO_FINAL_DIR) HANDOFF_DIR=$(ECO_BUILD)/handoff

eco-port-edges:
	$(MAKE) --no-print-directory port-edges port-edges-fault HANDOFF_SOURCE=$(ECO_FINAL_DIR) HANDOFF_DIR=$(ECO_BUILD)/handoff

# The frozen table's exceptions name exactly the registers that the patch adds and the gates it removes
.PHONY: eco-except eco-except-fault
eco-except: $(ECO_BUILD)/edits.json
	python3 eco/check_except.py --edits $< --config $(ECO_CONFIG)

eco-except-fault: $(ECO_BUILD)/edits.json
	mkdir -p $(ECO_BUILD)/fault
	sed '/"$(ECO_EXCEPT_FAULT)", /s/"$(ECO_EXCEPT_FAULT)", //' $(ECO_CONFIG) > $(ECO_BUILD)/fault/except_missing.toml
	! cmp -s $(ECO_CONFIG) $(ECO_BUILD)/fault/except_missing.toml
	python3 eco/check_except.py --edits $< --config $(ECO_BUILD)/fault/except_missing.toml \
	    > $(ECO_BUILD)/fault/except_missing.log 2>&1; test $$? -eq 1
	grep "^eco-except: FAIL $(ECO_EXCEPT_FAULT) is changed by the patch but not listed" $(ECO_BUILD)/fault/except_missing.log
	@echo "eco-except-fault: the check failed on the shortened list, as it must"

# Picture of the patch on the ECO layout
.PHONY: eco-picture
eco-picture: doc/$(ECO_NAME).png

doc/$(ECO_NAME).png: $(ECO_FINAL_DIR)/$(DESIGN_NAME).def eco/eco_picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" LAYOUT_DEF=$< ECO_LOG=$(ECO_BUILD)/layout.log ECO_NETS=$(ECO_BUILD)/nets.txt PICTURE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit eco/eco_picture.tcl
