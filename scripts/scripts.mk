# Project checks on the placed and routed layouts

GATED_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def

.PHONY: gated-share gated-share-fault

# share of flops behind a gate whose enable can fall
gated-share: $(GATED_DEF)
	FLOW_LEFS="$(FLOW_LEFS)" GATED_DEF=$(GATED_DEF) $(PNR) scripts/gated_share.tcl > $(BUILD)/gated_share.log 2>&1; \
	    status=$$?; grep "^gated:" $(BUILD)/gated_share.log; exit $$status

# the same check must fail when the regional gates take the always-on enable
gated-share-fault: $(GATED_DEF)
	FLOW_LEFS="$(FLOW_LEFS)" GATED_DEF=$(GATED_DEF) GATED_FAULT=tests/cases/gating/regional_enables_tied.tcl \
	    $(PNR) scripts/gated_share.tcl > $(BUILD)/gated_share_fault.log 2>&1; test $$? -eq 1
	grep "^gated: FAIL" $(BUILD)/gated_share_fault.log
	@echo "gated-share-fault: the check failed on the faulty layout, as it should"

# Utilization and SLVT share, on the routed layout unless a layout is named
CHECKS_DIR = $(BUILD)/checks
UTILIZATION_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
SLVT_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
UTILIZATION = FLOW_LEFS="$(FLOW_LEFS)" DESIGN_NAME=$(DESIGN_NAME) UTILIZATION_NETLIST=$(SYNTH_DIR)/$(DESIGN_NAME).v \
    UTILIZATION_LAYOUT=$(UTILIZATION_LAYOUT) $(PNR) scripts/utilization.tcl
SLVT_SHARE = FLOW_LEFS="$(FLOW_LEFS)" SLVT_LAYOUT=$(SLVT_LAYOUT) $(PNR) scripts/slvt_share.tcl

.PHONY: utilization utilization-fault slvt-share slvt-share-fault

# the frozen outline against the rule at RTL freeze, the synthesized netlist's starting utilization in it, and
# the final utilization of the layout
utilization: $(SYNTH_DIR)/$(DESIGN_NAME).v $(UTILIZATION_LAYOUT)
	@mkdir -p $(CHECKS_DIR); status=0; \
	for stage in starting final; do \
	    log=$(CHECKS_DIR)/utilization_$$stage.log; \
	    UTILIZATION_STAGE=$$stage UTILIZATION_OUTLINE=$(OUTLINE) $(UTILIZATION) > $$log 2>&1 || status=1; \
	    grep "^utilization:" $$log | grep -v "PASS$$"; \
	    grep -q "^utilization: $$stage PASS$$" $$log || { status=1; grep -q "FAIL" $$log || tail -5 $$log; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "utilization: PASS"; else echo "utilization: FAIL"; fi; \
	exit $$status

# the same check must fail on an outline too large for the netlist
utilization-fault: $(SYNTH_DIR)/$(DESIGN_NAME).v
	@echo "utilization-fault: the check must fail on tests/cases/utilization/outline.mk"
	mkdir -p $(CHECKS_DIR)
	UTILIZATION_STAGE=starting UTILIZATION_OUTLINE=tests/cases/utilization/outline.mk $(UTILIZATION) \
	    > $(CHECKS_DIR)/utilization_fault.log 2>&1; test $$? -eq 1
	grep "^utilization: FAIL the core .* is not the frozen outline that the rule gives" $(CHECKS_DIR)/utilization_fault.log
	@echo "utilization-fault: the check failed on the oversized outline, as it must"

# share of SLVT cells among the standard cells
slvt-share: $(SLVT_LAYOUT)
	@mkdir -p $(CHECKS_DIR); \
	$(SLVT_SHARE) > $(CHECKS_DIR)/slvt_share.log 2>&1; status=$$?; \
	grep "^slvt:" $(CHECKS_DIR)/slvt_share.log; \
	if [ $$status -ne 0 ] && ! grep -q "^slvt: FAIL" $(CHECKS_DIR)/slvt_share.log; then \
	    tail -5 $(CHECKS_DIR)/slvt_share.log; echo "slvt: FAIL the check stopped early"; fi; \
	exit $$status

# the same check must fail when two of every five cells are swapped to SLVT
slvt-share-fault: $(SLVT_LAYOUT)
	@echo "slvt-share-fault: the check must fail on tests/cases/slvt/swap_to_slvt.tcl"
	mkdir -p $(CHECKS_DIR)
	SLVT_FAULT=tests/cases/slvt/swap_to_slvt.tcl $(SLVT_SHARE) > $(CHECKS_DIR)/slvt_share_fault.log 2>&1; test $$? -eq 1
	grep "^slvt: FAIL SLVT share .* is over" $(CHECKS_DIR)/slvt_share_fault.log
	@echo "slvt-share-fault: the check failed on the swapped cells, as it must"

# Cell breakdown of the routed layout by origin
BREAKDOWN_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
BREAKDOWN = FLOW_LEFS="$(FLOW_LEFS)" BREAKDOWN_NETLIST=$(SYNTH_DIR)/$(DESIGN_NAME).v \
    BREAKDOWN_LAYOUT=$(BREAKDOWN_LAYOUT) $(PNR) scripts/cell_breakdown.tcl

# Hold cells allowed in the layout, and the lower limit that the failing case sets
HOLD_CELL_LIMIT = 4000
HOLD_FAULT_LIMIT = 100

.PHONY: cell-breakdown cell-breakdown-fault breakdown-hold-fault

# cells of each class against the synthesized netlist, with the hold and setup repair analysis in the log
cell-breakdown: $(SYNTH_DIR)/$(DESIGN_NAME).v $(BREAKDOWN_LAYOUT)
	@mkdir -p $(CHECKS_DIR); \
	BREAKDOWN_CSV=$(CHECKS_DIR)/cell_breakdown.csv BREAKDOWN_HOLD_LIMIT=$(HOLD_CELL_LIMIT) $(BREAKDOWN) \
	    > $(CHECKS_DIR)/cell_breakdown.log 2>&1; status=$$?; \
	grep "^breakdown:" $(CHECKS_DIR)/cell_breakdown.log; \
	if [ $$status -ne 0 ] && ! grep -q "^breakdown: FAIL" $(CHECKS_DIR)/cell_breakdown.log; then \
	    tail -5 $(CHECKS_DIR)/cell_breakdown.log; echo "breakdown: FAIL the script stopped early"; fi; \
	exit $$status

# the same check must fail when 5% of the synthesized logic cells are gone from the layout
cell-breakdown-fault: $(SYNTH_DIR)/$(DESIGN_NAME).v $(BREAKDOWN_LAYOUT)
	@echo "cell-breakdown-fault: the check must fail on tests/cases/breakdown/removed_logic.tcl"
	mkdir -p $(CHECKS_DIR)
	BREAKDOWN_FAULT=tests/cases/breakdown/removed_logic.tcl $(BREAKDOWN) \
	    > $(CHECKS_DIR)/cell_breakdown_fault.log 2>&1; test $$? -eq 1
	grep "^breakdown: FAIL .* of the synthesized cells are missing from the layout" $(CHECKS_DIR)/cell_breakdown_fault.log
	@echo "cell-breakdown-fault: the check failed on the removed cells, as it must"

# the same check must fail with a hold cell limit below the layout's count
breakdown-hold-fault: $(SYNTH_DIR)/$(DESIGN_NAME).v $(BREAKDOWN_LAYOUT)
	@echo "breakdown-hold-fault: the check must fail with a limit of $(HOLD_FAULT_LIMIT) hold cells"
	mkdir -p $(CHECKS_DIR)
	BREAKDOWN_HOLD_LIMIT=$(HOLD_FAULT_LIMIT) $(BREAKDOWN) > $(CHECKS_DIR)/hold_limit_fault.log 2>&1; test $$? -eq 1
	grep "^breakdown: FAIL [0-9]* hold cells, over the limit of $(HOLD_FAULT_LIMIT)$$" $(CHECKS_DIR)/hold_limit_fault.log
	@echo "breakdown-hold-fault: the check failed over the hold cell limit, as it must"

# The register-port runs with the synchronizer model's extra edge. The sign-off builds its bench without
# the model, so these runs are the project's own (tb/README.rst).
.PHONY: bench-late bench-late-fault
bench-late:
	scripts/bench_late.sh $(BUILD)/bench_late rtl/pbr_sync.v $(THREADS)

# the same runs must fail with a model that can take more than one extra edge
bench-late-fault:
	@echo "bench-late-fault: the runs must fail on tests/cases/sync/pbr_sync.v"
	scripts/bench_late.sh $(BUILD)/bench_late_fault tests/cases/sync/pbr_sync.v $(THREADS) \
	    > $(BUILD)/bench_late_fault.log 2>&1; test $$? -eq 1
	grep "^bench-late: .* FAILED" $(BUILD)/bench_late_fault.log
	@echo "bench-late-fault: the runs failed on the model with two extra edges, as they must"
