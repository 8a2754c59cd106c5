# Didim-PBR build

SIGNOFF_CONFIG := signoff/didim_pbr.toml
THREADS ?= 8

.PHONY: test ci function mutants coverage signoff help

help:
	@echo "make test      what CI runs: function checks, placement and its checks, equivalence and early sign-off"
	@echo "make function  sign-off lock, design and bench checks"
	@echo "make model     protocol models (outside CI)"
	@echo "make place     synthesis, floorplan and global placement"
	@echo "make route     clock tree, routing, repair, fill and GDS"
	@echo "make handoff   hand-off views of the routed layout"
	@echo "make signoff   from a clean checkout to GDS, the sign-off, the own checks and the hand-off"
	@echo "make eco-layout  a functional ECO on the routed layout (ECO_NAME names its folder in eco/)"

test: ci

# The hand-off comes from the routed layout
HANDOFF_SOURCE ?= $(BUILD)/final

# The project's own checks of the layout, each with the failing case it must catch
LAYOUT_CHECKS = clock-report clock-report-fault scan-flush scan-flush-fault xcheck-netlist xcheck-netlist-fault \
    utilization utilization-fault slvt-share slvt-share-fault gated-share gated-share-fault cell-breakdown cell-breakdown-fault \
    breakdown-hold-fault

# what CI runs: the function checks, the register-port runs with the synchronizers' extra edge, the flow
# through global placement with its checks, equivalence of the
# placed netlist and the early sign-off; routing, the layout checks and the frozen pins and outline against
# release 1.3's floorplan run in make signoff
ci:
	$(MAKE) check-tools
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) xcheck xcheck-fault
	$(MAKE) bench-late
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-fault
	$(MAKE) equivalence
	$(MAKE) early

# Every result from a clean checkout: the layout to GDS, the project's own checks on it, the hand-off views,
# the whole sign-off and the analyses of its figures. Every step runs even where an earlier one fails; the target fails if any did.
# RECORD=1 records the run's figures in runs/signoff.csv.
RELEASE_CHECKS = views xcheck xcheck-fault check-floorplan check-floorplan-fault equivalence early $(LAYOUT_CHECKS) \
    handoff handoff-fault port-edges port-edges-fault frozen-fault bench-late bench-late-fault

# Hold cells, SRAM clocks, scan hops and the own timing against the sign-off's, and area and power by
# cell class, from the sign-off's figures
SIGNOFF_ANALYSES = hold-causes hold-causes-fault power-by-class

# The sign-off's jobs on the fifteen cores
SIGNOFF_JOBS ?= 14

# The sign-off's [frozen] table compares the layout with release 1.3's floorplan, which make baseline builds.
signoff:
	$(MAKE) check-tools
	$(MAKE) baseline
	$(MAKE) route
	@status=0; \
	for target in $(RELEASE_CHECKS); do \
	    if $(MAKE) --no-print-directory $$target > $(BUILD)/make_$$target.log 2>&1; then \
	        echo "signoff: $$target passed"; \
	    else \
	        echo "signoff: $$target FAILED, see $(BUILD)/make_$$target.log"; status=1; \
	    fi; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) --out $(BUILD)/signoff/full \
	    > $(BUILD)/signoff_full.log 2>&1 || status=1; \
	cat $(BUILD)/signoff_full.log; \
	for target in $(SIGNOFF_ANALYSES); do \
	    if $(MAKE) --no-print-directory $$target > $(BUILD)/make_$$target.log 2>&1; then \
	        echo "signoff: $$target passed"; \
	    else \
	        echo "signoff: $$target FAILED, see $(BUILD)/make_$$target.log"; status=1; \
	    fi; \
	done; \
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
-include scripts/causes.mk
-include scripts/recovery.mk
-include eco/eco.mk
