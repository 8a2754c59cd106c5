# Didim-PBR build

SIGNOFF_CONFIG := signoff/didim_pbr.toml
THREADS ?= 8

.PHONY: test ci function mutants coverage signoff-early signoff help

help:
	@echo "make test      what CI runs: function checks, flow through placement, equivalence, early sign-off, floorplan check"
	@echo "make function  sign-off lock, design and bench checks"
	@echo "make model     protocol models (outside CI)"
	@echo "make place     synthesis, floorplan and global placement"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and the project's own checks"

test: ci

# what CI runs, in about 20 minutes
ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) xcheck xcheck-fault
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-fault
	$(MAKE) eqcheck
	$(MAKE) early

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
