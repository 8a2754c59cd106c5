# Area and power recovery analysis

RECOVERY_DIR ?= $(BUILD)/recovery
RECOVERY_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
RECOVERY_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
RECOVERY_SIGNOFF ?= $(BUILD)/signoff/full
RECOVERY_POWER ?= $(RECOVERY_SIGNOFF)/power/instances.tsv
RECOVERY_FIGURES ?= $(RECOVERY_SIGNOFF)/report.json
RECOVERY_SPEF ?= $(RECOVERY_SIGNOFF)/parasitics/SS.spef
TT_LEAKAGE_LIBS ?= $(ASAP7_LIB_DIR)/*_[LR]VT_TT_*

RECOVERY_BREAKDOWN = FLOW_LEFS="$(FLOW_LEFS)" BREAKDOWN_NETLIST=$(RECOVERY_NETLIST) BREAKDOWN_LAYOUT=$(RECOVERY_LAYOUT) \
    $(PNR) scripts/cell_breakdown.tcl

.PHONY: power-by-class repair-causes

# class of every cell of the layout
$(RECOVERY_DIR)/instances.tsv: $(RECOVERY_NETLIST) $(RECOVERY_LAYOUT) scripts/cell_breakdown.tcl
	@mkdir -p $(RECOVERY_DIR)
	BREAKDOWN_CSV=$(RECOVERY_DIR)/cell_breakdown.csv BREAKDOWN_INSTANCES=$@.part $(RECOVERY_BREAKDOWN) \
	    > $(RECOVERY_DIR)/cell_breakdown.log 2>&1 || { grep "^breakdown: FAIL" $(RECOVERY_DIR)/cell_breakdown.log; \
	    tail -5 $(RECOVERY_DIR)/cell_breakdown.log; exit 1; }
	mv $@.part $@

# original driver, unit, path class and slow-corner slack of every setup repair cell
repair-causes: $(RECOVERY_DIR)/instances.tsv $(RECOVERY_LAYOUT) $(RECOVERY_SPEF)
	REPAIR_DIR=$(RECOVERY_DIR) REPAIR_INSTANCES=$< REPAIR_LAYOUT=$(RECOVERY_LAYOUT) REPAIR_SPEF=$(RECOVERY_SPEF) \
	FLOW_LEFS="$(FLOW_LEFS)" REPAIR_LIBS="$(SS_LIBS) $(MACRO_LIBS)" $(PNR) scripts/repair_causes.tcl \
	    > $(RECOVERY_DIR)/repair_causes.log 2>&1; status=$$?; \
	grep "^repair:" $(RECOVERY_DIR)/repair_causes.log; \
	if [ $$status -ne 0 ] && ! grep -q "^repair: FAIL" $(RECOVERY_DIR)/repair_causes.log; then \
	    tail -5 $(RECOVERY_DIR)/repair_causes.log; echo "repair: FAIL the script stopped early"; fi; \
	exit $$status

# area and typical-corner power by class, threshold voltage and family, with the LVT leakage estimate
power-by-class: repair-causes $(RECOVERY_POWER)
	python3 scripts/power_by_class.py --instances $(RECOVERY_DIR)/instances.tsv --power $(RECOVERY_POWER) \
	    $(if $(wildcard $(RECOVERY_FIGURES)),--figures $(RECOVERY_FIGURES)) --slacks $(RECOVERY_DIR)/cell_slacks.tsv \
	    --liberty "$(TT_LEAKAGE_LIBS)" > $(RECOVERY_DIR)/power_by_class.txt; status=$$?; \
	cat $(RECOVERY_DIR)/power_by_class.txt; exit $$status
