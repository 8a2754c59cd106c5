# Project checks run on the simulator

XCHECK_DIR = $(BUILD)/xcheck
XCHECK_TB = tests/xcheck/reset_xcheck_tb.v

.PHONY: xcheck xcheck-fault

# four-state reset check on the RTL
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(SIM_TOOL) sim -f sim/didim_pbr.f $(XCHECK_TB) --top reset_xcheck_tb --seed 1 > $(XCHECK_DIR)/rtl.log 2>&1 || { tail -20 $(XCHECK_DIR)/rtl.log; exit 1; }
	grep "XCHECK" $(XCHECK_DIR)/rtl.log

# the same check must fail on a copy with a control output that loses its reset
xcheck-fault:
	rm -rf $(XCHECK_DIR)/fault
	mkdir -p $(XCHECK_DIR)/fault
	cp -r rtl sim $(XCHECK_DIR)/fault/
	patch -s -d $(XCHECK_DIR)/fault -p1 < tests/cases/xcheck/xb_req_valid_without_reset.patch
	cd $(XCHECK_DIR)/fault && if $(SIM_TOOL) sim -f sim/didim_pbr.f $(CURDIR)/$(XCHECK_TB) --top reset_xcheck_tb --seed 1 > run.log 2>&1; then \
	    echo "xcheck-fault: the check passed on the faulty copy"; exit 1; fi
	grep -m1 "XCHECK FAIL" $(XCHECK_DIR)/fault/run.log
	@echo "xcheck-fault: the check failed on the faulty copy, as it should"
