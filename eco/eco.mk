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
# ECO 1 (release 1.1, the register port at any clock ratio) was made this way on release 1.0; its patches
# are part of the RTL, testbench and reference model since release 1.2.

ECO_NAME ?= eco2
ECO_HOME = eco/$(ECO_NAME)
-include $(ECO_HOME)/settings.mk
ECO_CONFIG = signoff/$(DESIGN_NAME)_$(ECO_NAME).toml
ECO1_DIR = $(BUILD)/$(ECO_NAME)
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard $(ECO_HOME)/*.patch))
ECO1_BASE_FILES = $(sort $(wildcard rtl/*.v tb/*.sv model/*.sv))
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_FINAL_DIR = $(ECO1_DIR)/final
ECO1_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN_NAME)/$(ECO_NAME)
ECO1_LOGS = $(BUILD)/orfs/logs/asap7/$(DESIGN_NAME)/$(ECO_NAME)
ECO1_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/layout.mk FLOW_VARIANT=$(ECO_NAME)
ECO1_REGISTERS = $(ECO_REGISTERS)
ECO1_CLOCK_NEIGHBOUR = $(ECO_CLOCK_NEIGHBOUR)
ECO1_SPARE_TARGETS = $(ECO_SPARE_TARGETS)
ECO1_SPARE_RADIUS = $(or $(ECO_SPARE_RADIUS),120)
ECO1_PREFIX = $(ECO_NAME)_
ECO1_LIBS = $(SS_LIBS) $(MACRO_LIBS)

.PHONY: eco-src eco-synth eco-patch eco-layout
eco-src: $(ECO1_SRC)/applied
eco-synth: $(ECO1_DIR)/synth.done
eco-patch: $(ECO1_DIR)/edits.json
eco-layout: $(ECO1_FINAL_DIR)/$(DESIGN_NAME).def

# Apply the patches to a copy of the RTL, testbench and reference model
$(ECO1_DIR)/src.sha: FORCE
	@flow/stamp.sh $@ "" $(ECO1_BASE_FILES) $(ECO1_PATCHES)

$(ECO1_SRC)/applied: $(ECO1_DIR)/src.sha
	@test -n "$(ECO1_PATCHES)" || { echo "eco-src: no patch in $(ECO_HOME)"; exit 1; }
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    echo "eco-src: applying $$patch"; \
	    patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL with the layout's settings
$(ECO1_DIR)/synth.done: $(ECO1_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)"
	@cmp -s $(ECO1_SYNTH_DIR)/inputs.sha $@ || cp $(ECO1_SYNTH_DIR)/inputs.sha $@

# Find the changed cones and the routed nets that already carry their inputs
$(ECO1_DIR)/patch.sha: FORCE $(ECO1_DIR)/synth.done $(FINAL_DIR)/$(DESIGN_NAME).def
	@flow/stamp.sh $@ "$(ECO1_LIBS) $(ECO1_REGISTERS)" $(ECO1_SYNTH_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/$(DESIGN_NAME).v \
	    $(FINAL_DIR)/$(DESIGN_NAME).def \
	    eco/netlist_patch.py

$(ECO1_DIR)/edits.json: $(ECO1_DIR)/patch.sha
	python3 eco/netlist_patch.py --new $(ECO1_SYNTH_DIR)/$(DESIGN_NAME).v --old $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	    $(addprefix --lib ,$(ECO1_LIBS)) $(addprefix --register ,$(ECO1_REGISTERS)) --prefix $(ECO1_PREFIX) --out $@ \
	    > $(ECO1_DIR)/patch.log 2>&1 || { tail -20 $(ECO1_DIR)/patch.log; exit 1; }
	@grep -v "^patch:   " $(ECO1_DIR)/patch.log

# Apply the patch to the repaired route, then fill, report and stream GDS as the flow does
$(ECO1_DIR)/layout.sha: FORCE $(ECO1_DIR)/edits.json $(ROUTED_DB)
	@flow/stamp.sh $@ "$(ECO1_CLOCK_NEIGHBOUR) $(ECO1_SPARE_TARGETS) $(ECO1_SPARE_RADIUS) $(FLOW_TOOL_VARS)" \
	    $(ECO1_DIR)/edits.json $(RECOVER_DIR)/inputs.sha eco/eco_layout.tcl flow/corner_repair.tcl flow/layout.mk

$(ECO1_DIR)/route.odb: $(ECO1_DIR)/layout.sha
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS)
	mkdir -p $(ECO1_RESULTS)
	cp $(ROUTED_DB) $(ECO1_RESULTS)/5_2_route.odb
	cp $(LAYOUT_RESULTS)/*.sdc $(ECO1_RESULTS)/
	ECO_EDITS=$(abspath $(ECO1_DIR)/edits.tcl) ECO_LOG=$(abspath $(ECO1_DIR)/layout.log) \
	    ECO_NETS=$(abspath $(ECO1_DIR)/nets.txt) ECO_CLOCK_NEIGHBOUR='$(ECO1_CLOCK_NEIGHBOUR)' \
	    ECO_SPARE_RADIUS=$(ECO1_SPARE_RADIUS) ECO_SPARE_TARGETS='$(ECO1_SPARE_TARGETS)' \
	    $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_2_$(ECO_NAME) > /dev/null
	@grep -h "^eco" $(ECO1_LOGS)/5_2_$(ECO_NAME).log
	cp $(ECO1_RESULTS)/5_2_route.odb $@

$(ECO1_FINAL_DIR)/$(DESIGN_NAME).def: $(ECO1_DIR)/route.odb
	cp $< $(ECO1_RESULTS)/5_2_route.odb
	$(ECO1_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO1_FINAL_DIR)
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL_DIR)/$(DESIGN_NAME).v
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL_DIR)/$(DESIGN_NAME).odb
	cp $(ECO1_RESULTS)/6_final.def $@

# The project's own checks on the ECO layout, each with its failing case, in a build folder of their own.
# The layout and netlist files are marked old, so that no stage of either flow runs for them. The synthesis
# stamp holds the thread count, so the checks never ask for the ECO layout as a prerequisite.
ECO1_CHECKS_BUILD = $(ECO1_DIR)/checks
ECO1_CHECK_TARGETS = clock-report clock-report-fault scan-flush scan-flush-fault xcheck-netlist xcheck-netlist-fault \
    utilization utilization-fault slvt-share slvt-share-fault gated-share gated-share-fault cell-breakdown \
    cell-breakdown-fault check-floorplan check-floorplan-fault
# The ECO layout keeps the layout's synthesized netlist, with the patch's cells on top, so the checks that
# compare with synthesis read that one. The floorplan check reads a placed view of the ECO layout,
# without fill, decap and signal wires.
ECO1_CHECK = $(MAKE) --no-print-directory BUILD=$(ECO1_CHECKS_BUILD) FINAL_DIR=$(ECO1_FINAL_DIR) \
    SYNTH_DIR=$(SYNTH_DIR) NETLIST=$(ECO1_FINAL_DIR)/$(DESIGN_NAME).v PLACE_DIR=$(ECO1_CHECKS_BUILD)/place \
    SYNTH_INSTANCES=$(abspath $(SYNTH_DIR))/instances.tsv \
    -o $(ECO1_FINAL_DIR)/$(DESIGN_NAME).def -o $(SYNTH_DIR)/$(DESIGN_NAME).v \
    -o $(ECO1_CHECKS_BUILD)/place/$(DESIGN_NAME).def

.PHONY: eco-checks
eco-checks:
	@test -f $(ECO1_FINAL_DIR)/$(DESIGN_NAME).def || { echo "eco-checks: no ECO layout, run make eco-layout first"; exit 1; }
	mkdir -p $(ECO1_CHECKS_BUILD)/place
	ROUTED_DB=$(ECO1_FINAL_DIR)/$(DESIGN_NAME).odb PLACED_VIEW=$(ECO1_CHECKS_BUILD)/place/$(DESIGN_NAME).def \
	    $(PNR) eco/placed_view.tcl > $(ECO1_CHECKS_BUILD)/placed_view.log 2>&1 \
	    || { tail -20 $(ECO1_CHECKS_BUILD)/placed_view.log; exit 1; }
	@grep "^placed-view:" $(ECO1_CHECKS_BUILD)/placed_view.log
	@status=0; \
	for target in $(ECO1_CHECK_TARGETS); do \
	    if $(ECO1_CHECK) $$target > $(ECO1_CHECKS_BUILD)/make_$$target.log 2>&1; then \
	        echo "eco-checks: $$target passed"; \
	    else \
	        echo "eco-checks: $$target FAILED, see $(ECO1_CHECKS_BUILD)/make_$$target.log"; status=1; \
	    fi; \
	done; \
	exit $$status

# The frozen table's exceptions name exactly the registers that the patch adds and the gates it removes
.PHONY: eco-except eco-except-fault
eco-except: $(ECO1_DIR)/edits.json
	python3 eco/check_except.py --edits $< --config $(ECO_CONFIG)

eco-except-fault: $(ECO1_DIR)/edits.json
	mkdir -p $(ECO1_DIR)/fault
	sed '/"$(ECO_EXCEPT_FAULT)", /s/"$(ECO_EXCEPT_FAULT)", //' $(ECO_CONFIG) > $(ECO1_DIR)/fault/except_missing.toml
	! cmp -s $(ECO_CONFIG) $(ECO1_DIR)/fault/except_missing.toml
	python3 eco/check_except.py --edits $< --config $(ECO1_DIR)/fault/except_missing.toml \
	    > $(ECO1_DIR)/fault/except_missing.log 2>&1; test $$? -eq 1
	grep "^eco-except: FAIL $(ECO_EXCEPT_FAULT) is changed by the patch but not listed" $(ECO1_DIR)/fault/except_missing.log
	@echo "eco-except-fault: the check failed on the shortened list, as it must"

# Picture of the patch on the ECO layout
.PHONY: eco-picture
eco-picture: doc/$(ECO_NAME).png

doc/$(ECO_NAME).png: $(ECO1_FINAL_DIR)/$(DESIGN_NAME).def eco/eco_picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" LAYOUT_DEF=$< ECO_LOG=$(ECO1_DIR)/layout.log ECO_NETS=$(ECO1_DIR)/nets.txt PICTURE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit eco/eco_picture.tcl
