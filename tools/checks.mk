# Project checks run on the simulator

XCHECK_DIR = $(BUILD)/xcheck
XCHECK_TB = tests/xcheck/reset_xcheck_tb.v

.PHONY: xcheck xcheck-fault

# Folder that holds the RTL and simulation models to check, the project's own unless an ECO names its copy
XCHECK_ROOT ?= .

# four-state reset check on the RTL
xcheck:
	mkdir -p $(XCHECK_DIR)
	cd $(XCHECK_ROOT) && $(SIM_TOOL) sim -f sim/didim_pbr.f $(CURDIR)/$(XCHECK_TB) --top reset_xcheck_tb --seed 1 \
	    > $(abspath $(XCHECK_DIR))/rtl.log 2>&1 || { tail -20 $(XCHECK_DIR)/rtl.log; exit 1; }
	grep "XCHECK" $(XCHECK_DIR)/rtl.log

# the same check must fail on a copy with a control output that loses its reset
xcheck-fault:
	rm -rf $(XCHECK_DIR)/fault
	mkdir -p $(XCHECK_DIR)/fault
	cp -r $(XCHECK_ROOT)/rtl $(XCHECK_ROOT)/sim $(XCHECK_DIR)/fault/
	patch -s -d $(XCHECK_DIR)/fault -p1 < tests/cases/xcheck/xb_req_valid_without_reset.patch
	cd $(XCHECK_DIR)/fault && if $(SIM_TOOL) sim -f sim/didim_pbr.f $(CURDIR)/$(XCHECK_TB) --top reset_xcheck_tb --seed 1 > run.log 2>&1; then \
	    echo "xcheck-fault: the check passed on the faulty copy"; exit 1; fi
	grep -m1 "XCHECK FAIL" $(XCHECK_DIR)/fault/run.log
	@echo "xcheck-fault: the check failed on the faulty copy, as it should"

# Scan flush and four-state reset check of a netlist, the routed one unless NETLIST names another
NETLIST ?= $(BUILD)/final/$(DESIGN_NAME).v
NETLIST_SIM = $(SIM_TOOL) sim -nospecify --threads 4 --seed 1
CELL_MODELS = $(ASAP7_DIR)/verilog/stdcell
SCAN_DIR = $(BUILD)/scanflush
SCAN_TB = tests/scan/scan_flush_tb.v
XCHECK_NETLIST_DIR = $(BUILD)/xcheck_netlist

# Trace the chains, shift a pattern through them and compare: $(call scan_flush,netlist,folder)
scan_flush = python3 scripts/scan_flush.py trace --netlist $(1) --kit $(CELL_MODELS) --out $(2) && \
    { $(NETLIST_SIM) -f $(2)/cells.f $(1) $(SCAN_TB) --top scan_flush_tb +segment=$$(cat $(2)/segment) \
        > $(2)/sim.log 2>&1 || { tail -20 $(2)/sim.log; false; }; } && \
    grep "^scan: .* of .* edges shifted" $(2)/sim.log && \
    python3 scripts/scan_flush.py check --out $(2) --log $(2)/sim.log

.PHONY: scan-flush scan-flush-fault xcheck-netlist xcheck-netlist-fault

# shift through every chain in shift mode
scan-flush: $(NETLIST)
	rm -rf $(SCAN_DIR)/run
	mkdir -p $(SCAN_DIR)/run
	$(call scan_flush,$(NETLIST),$(SCAN_DIR)/run)

# the flush must fail on a copy with one scan enable tied low, and on one with a broken chain
scan-flush-fault: $(NETLIST)
	rm -rf $(SCAN_DIR)/enable_low $(SCAN_DIR)/input_low
	mkdir -p $(SCAN_DIR)/enable_low $(SCAN_DIR)/input_low
	sed -f tests/cases/scan/scan_enable_low.sed $(NETLIST) > $(SCAN_DIR)/enable_low/$(DESIGN_NAME).v
	sed -f tests/cases/scan/scan_input_low.sed $(NETLIST) > $(SCAN_DIR)/input_low/$(DESIGN_NAME).v
	@for copy in enable_low input_low; do \
	    if cmp -s $(NETLIST) $(SCAN_DIR)/$$copy/$(DESIGN_NAME).v; then \
	        echo "scan-flush-fault: the $$copy edit matched nothing in $(NETLIST)"; exit 1; fi; \
	done
	if ( $(call scan_flush,$(SCAN_DIR)/enable_low/$(DESIGN_NAME).v,$(SCAN_DIR)/enable_low) ) \
	    > $(SCAN_DIR)/enable_low/flush.log 2>&1; then \
	    echo "scan-flush-fault: the flush passed with a scan enable tied low"; exit 1; fi
	grep -q "^scan: the chains hold all" $(SCAN_DIR)/enable_low/flush.log
	grep "^scan: FAIL chain [0-8]: .* bits wrong" $(SCAN_DIR)/enable_low/flush.log
	grep "^scan: FAIL: 1 of 9 chains failed the flush" $(SCAN_DIR)/enable_low/flush.log
	if ( $(call scan_flush,$(SCAN_DIR)/input_low/$(DESIGN_NAME).v,$(SCAN_DIR)/input_low) ) \
	    > $(SCAN_DIR)/input_low/flush.log 2>&1; then \
	    echo "scan-flush-fault: the flush passed with a scan input tied low"; exit 1; fi
	grep "^scan: FAIL: chain [0-8] breaks after .*: its output reaches no scan input" $(SCAN_DIR)/input_low/flush.log
	@echo "scan-flush-fault: the flush failed on both faulty copies, as it should"

# four-state reset check on the netlist, scan held off
xcheck-netlist: $(NETLIST)
	rm -rf $(XCHECK_NETLIST_DIR)/run
	mkdir -p $(XCHECK_NETLIST_DIR)/run
	python3 scripts/scan_flush.py models --netlist $(NETLIST) --kit $(CELL_MODELS) --out $(XCHECK_NETLIST_DIR)/run
	$(NETLIST_SIM) -f $(XCHECK_NETLIST_DIR)/run/cells.f $(NETLIST) $(XCHECK_TB) --top reset_xcheck_tb \
	    > $(XCHECK_NETLIST_DIR)/run/sim.log 2>&1 || { tail -20 $(XCHECK_NETLIST_DIR)/run/sim.log; exit 1; }
	grep "XCHECK" $(XCHECK_NETLIST_DIR)/run/sim.log
	grep -q "XCHECK PASS" $(XCHECK_NETLIST_DIR)/run/sim.log

# the same check must fail on a copy whose xb_req_valid[0] flop loads an unknown
xcheck-netlist-fault: $(NETLIST)
	rm -rf $(XCHECK_NETLIST_DIR)/fault
	mkdir -p $(XCHECK_NETLIST_DIR)/fault
	sed -f tests/cases/xcheck/xb_req_valid_unknown.sed $(NETLIST) > $(XCHECK_NETLIST_DIR)/fault/$(DESIGN_NAME).v
	@if cmp -s $(NETLIST) $(XCHECK_NETLIST_DIR)/fault/$(DESIGN_NAME).v; then \
	    echo "xcheck-netlist-fault: the edit matched nothing in $(NETLIST)"; exit 1; fi
	python3 scripts/scan_flush.py models --netlist $(XCHECK_NETLIST_DIR)/fault/$(DESIGN_NAME).v --kit $(CELL_MODELS) \
	    --out $(XCHECK_NETLIST_DIR)/fault
	if $(NETLIST_SIM) -f $(XCHECK_NETLIST_DIR)/fault/cells.f $(XCHECK_NETLIST_DIR)/fault/$(DESIGN_NAME).v $(XCHECK_TB) \
	    --top reset_xcheck_tb > $(XCHECK_NETLIST_DIR)/fault/sim.log 2>&1; then \
	    echo "xcheck-netlist-fault: the check passed on the faulty copy"; exit 1; fi
	grep -m1 "XCHECK unknown core control output at cycle .* xb [01]*x" $(XCHECK_NETLIST_DIR)/fault/sim.log
	grep -m1 "XCHECK FAIL" $(XCHECK_NETLIST_DIR)/fault/sim.log
	@echo "xcheck-netlist-fault: the check failed on the faulty copy, as it should"
