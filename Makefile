# Didim-PBR build

SIGNOFF_CONFIG := signoff/didim_pbr.toml
ECO1_CONFIG := signoff/didim_pbr_eco1.toml
THREADS ?= 8

.PHONY: test ci function mutants coverage signoff help

help:
	@echo "make test      what CI runs: function checks, placement and its checks, equivalence and early sign-off"
	@echo "make function  sign-off lock, design and bench checks"
	@echo "make model     protocol models (outside CI)"
	@echo "make place     synthesis, floorplan and global placement"
	@echo "make route     clock tree, routing, repair, fill and GDS"
	@echo "make eco1      ECO 1 on release 1.0's routed layout: the register port at any clock ratio"
	@echo "make handoff   hand-off views of the ECO layout"
	@echo "make signoff   release 1.0 and the ECO from a clean checkout to GDS, the sign-off of both and the own checks"

test: ci

# Release 1.1 hands off the ECO layout
HANDOFF_SOURCE ?= $(BUILD)/eco1/final

# The project's own checks of the layout, each with the failing case it must catch
LAYOUT_CHECKS = clock-report clock-report-fault scan-flush scan-flush-fault xcheck-netlist xcheck-netlist-fault \
    utilization utilization-fault slvt-share slvt-share-fault gated-share gated-share-fault cell-breakdown cell-breakdown-fault

# what CI runs: the function checks of release 1.0 and of the ECO's patched RTL, the flow through global
# placement with its checks, equivalence of the placed netlist and the early sign-off; routing, the ECO's
# layout and the layout checks run in make signoff
ci:
	$(MAKE) check-tools
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) eco-src
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco1-function
	$(MAKE) xcheck xcheck-fault
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-fault
	$(MAKE) equivalence
	$(MAKE) early

# Every result from a clean checkout: release 1.0's layout to GDS, the ECO on it, the hand-off views of the
# ECO layout, the project's own checks on both layouts, and the whole sign-off of both. Every step runs even
# where an earlier one fails; the target fails if any did. RECORD=1 records both runs' figures in
# runs/signoff.csv.
RELEASE_CHECKS = views xcheck xcheck-fault check-floorplan check-floorplan-fault equivalence early $(LAYOUT_CHECKS)
ECO1_SIGNOFF_CHECKS = eco-except eco-except-fault eco-checks handoff handoff-fault

signoff:
	$(MAKE) check-tools
	$(MAKE) route
	$(MAKE) eco1
	@status=0; \
	for target in $(RELEASE_CHECKS) $(ECO1_SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$target > $(BUILD)/make_$$target.log 2>&1; then \
	        echo "signoff: $$target passed"; \
	    else \
	        echo "signoff: $$target FAILED, see $(BUILD)/make_$$target.log"; status=1; \
	    fi; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(RECORD),--record) --out $(BUILD)/signoff/full || status=1; \
	signoff run $(ECO1_CONFIG) -j $(THREADS) $(if $(RECORD),--record) --out $(BUILD)/signoff/eco1 || status=1; \
	exit $$status

# run the testbench through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/function

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only coverage --out build/signoff/coverage

-include tools/tools.mk
-include tools/checks.mk
-include flow/flow.mk
-include protocol/model.mk
-include scripts/scripts.mk
-include eco/eco.mk
