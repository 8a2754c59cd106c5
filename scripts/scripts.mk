# Project checks on the placed and routed layouts

GATED_DEF ?= $(PLACE_DIR)/$(DESIGN_NAME).def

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
