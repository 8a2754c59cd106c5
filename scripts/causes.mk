# Causes of the hold cells on a routed layout

CAUSES_LAYOUT ?= $(BUILD)/final/$(DESIGN_NAME).odb
CAUSES_SIGNOFF ?= $(BUILD)/signoff/full
CAUSES_DIR ?= $(BUILD)/causes
CAUSES_ACTED ?= $(BUILD)/recover/acted.tsv
CAUSES_THREADS ?= 4
CAUSES_FF_LIBS = $(subst _SS_,_FF_,$(SS_LIBS)) $(MACRO_LIBS)
CAUSES_SS_LIBS = $(SS_LIBS) $(MACRO_LIBS)
CAUSES_RUN = FLOW_LEFS="$(FLOW_LEFS)" PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(ASAP7_DIR) CAUSES_LAYOUT=$(CAUSES_LAYOUT) \
    $(PNR_TOOL) -no_init -threads $(CAUSES_THREADS) -exit scripts/hold_causes.tcl
CAUSES = CAUSES_DIR=$(CAUSES_DIR) CAUSES_ACTED=$(CAUSES_ACTED) $(CAUSES_RUN)

.PHONY: hold-causes hold-causes-fault

# hold cells, SRAM clocks and scan hops on the sign-off parasitics at FF, SRAM clocks at SS, then the
# flow's own hold timing against the sign-off's, which fails where recovery acted on an endpoint whose
# difference is over the band that it kept there
hold-causes:
	@mkdir -p $(CAUSES_DIR); status=0; \
	for run in causes:FF sram:SS guard:FF; do \
	    step=$${run%%:*}; corner=$${run##*:}; log=$(CAUSES_DIR)/$${step}_$$corner.log; \
	    libs="$(CAUSES_FF_LIBS)"; [ $$corner = SS ] && libs="$(CAUSES_SS_LIBS)"; \
	    echo "causes: running the $$step step at $$corner, log in $$log"; \
	    CAUSES_STEP=$$step CAUSES_CORNER=$$corner CAUSES_SIGNOFF=$(CAUSES_SIGNOFF) FLOW_LIBS="$$libs" \
	        $(CAUSES) > $$log 2>&1 || status=1; \
	    grep "^causes:" $$log | grep -v "^causes: PASS"; \
	    if [ $$status -ne 0 ]; then \
	        grep -q "^causes: FAIL" $$log || { tail -5 $$log; echo "causes: FAIL the $$step step stopped early"; }; \
	        break; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "causes: PASS, tables in $(CAUSES_DIR)"; fi; \
	exit $$status

# the same script must fail when the sign-off folder is missing, and the guard step must fail on the
# recovery record with every band lowered to 0 ps
hold-causes-fault:
	@echo "hold-causes-fault: the script must fail on a sign-off folder that does not exist"
	mkdir -p $(CAUSES_DIR)
	CAUSES_STEP=causes CAUSES_CORNER=FF CAUSES_SIGNOFF=$(CAUSES_DIR)/no_signoff FLOW_LIBS="$(CAUSES_FF_LIBS)" \
	    $(CAUSES) > $(CAUSES_DIR)/causes_fault.log 2>&1; test $$? -eq 1
	grep "^causes: FAIL no sign-off parasitics at" $(CAUSES_DIR)/causes_fault.log
	@echo "hold-causes-fault: the script failed on the missing sign-off folder, as it must"
	@echo "hold-causes-fault: the guard step must fail on $(CAUSES_ACTED) with its bands set to 0 ps"
	mkdir -p $(CAUSES_DIR)/fault
	awk -F '\t' -v OFS='\t' 'NR > 1 { $$2 = 0 } { print }' $(CAUSES_ACTED) > $(CAUSES_DIR)/fault/acted.tsv
	CAUSES_STEP=guard CAUSES_CORNER=FF CAUSES_SIGNOFF=$(CAUSES_SIGNOFF) FLOW_LIBS="$(CAUSES_FF_LIBS)" \
	    CAUSES_DIR=$(CAUSES_DIR)/fault CAUSES_ACTED=$(CAUSES_DIR)/fault/acted.tsv $(CAUSES_RUN) \
	    > $(CAUSES_DIR)/guard_fault.log 2>&1; test $$? -eq 1
	grep "^causes: FAIL [0-9]* endpoints that recovery acted on read more own hold slack than sign-off" \
	    $(CAUSES_DIR)/guard_fault.log
	@echo "hold-causes-fault: the guard step failed on the lowered bands, as it must"
