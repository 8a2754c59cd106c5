# Release 1.3 floorplan baseline

# Release 1.3 kept release 1.2's floorplan, so its own commit rebuilds the ports, pins and outline that the
# sign-off's [frozen] table holds this layout to.
BASELINE_COMMIT = 3cf6900
BASELINE_DIR = $(BUILD)/baseline
BASELINE_DEF = $(BASELINE_DIR)/$(DESIGN_NAME)_floorplan.def

.PHONY: baseline
baseline: $(BASELINE_DEF)

$(BASELINE_DIR)/inputs.sha: FORCE
	@flow/stamp.sh $@ "$(BASELINE_COMMIT) $(FLOW_TOOL_VARS)" flow/baseline.mk flow/baseline_def.tcl

# Unpack the commit and run its own floorplan target in a build folder of its own. The parent's command-line
# variables are cleared, so that the old makefiles see only what is passed here.
$(BASELINE_DEF): $(BASELINE_DIR)/inputs.sha
	@git rev-parse -q --verify "$(BASELINE_COMMIT)^{commit}" > /dev/null || \
	    { echo "baseline: commit $(BASELINE_COMMIT) is not in this clone; fetch its history first"; exit 1; }
	rm -rf $(BASELINE_DIR)/src $(BASELINE_DIR)/build $@
	mkdir -p $(BASELINE_DIR)/src
	git archive --format=tar $(BASELINE_COMMIT) | tar -x -C $(BASELINE_DIR)/src
	@echo "baseline: floorplan of $(BASELINE_COMMIT), log in $(BASELINE_DIR)/floorplan.log"
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(BASELINE_DIR)/src floorplan \
	    BUILD=$(abspath $(BASELINE_DIR))/build THREADS=$(THREADS) > $(BASELINE_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(BASELINE_DIR)/floorplan.log; exit 1; }
	BASELINE_DB=$(BASELINE_DIR)/build/floorplan/$(DESIGN_NAME).odb BASELINE_DEF=$@ \
	    $(PNR) flow/baseline_def.tcl > $(BASELINE_DIR)/def.log 2>&1 || { tail -20 $(BASELINE_DIR)/def.log; exit 1; }
	@grep "^baseline:" $(BASELINE_DIR)/def.log

# The sign-off's frozen check on a layout of this build, and its failing case with one pin of the start moved
FROZEN_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
FROZEN_DIR = $(BUILD)/frozen

# Copy the configuration with the layout and the start named here: $(call frozen_config,start,copy)
frozen_config = mkdir -p $(dir $(2)) && \
    sed -e 's|^def = .*|def = "$(FROZEN_LAYOUT)"|' -e 's|^start = .*|start = "$(1)"|' signoff/$(DESIGN_NAME).toml > $(2) && \
    grep -q '^def = "$(FROZEN_LAYOUT)"' $(2) && grep -q '^start = "$(1)"' $(2)

.PHONY: frozen frozen-fault
frozen: $(BASELINE_DEF) $(FROZEN_LAYOUT)
	$(call frozen_config,$(BASELINE_DEF),$(FROZEN_DIR)/pass/$(DESIGN_NAME).toml)
	signoff run $(FROZEN_DIR)/pass/$(DESIGN_NAME).toml --only frozen --out $(FROZEN_DIR)/pass/signoff \
	    > $(FROZEN_DIR)/pass/signoff.log 2>&1 || { tail -20 $(FROZEN_DIR)/pass/signoff.log; exit 1; }
	grep "^PASS  *frozen" $(FROZEN_DIR)/pass/signoff.log

frozen-fault: $(BASELINE_DEF) $(FROZEN_LAYOUT)
	@echo "frozen-fault: the frozen check must fail on a start with mgmt_req moved along the east edge"
	mkdir -p $(FROZEN_DIR)/fault
	tclsh flow/frozen_fault.tcl $(BASELINE_DEF) $(FROZEN_DIR)/fault/start.def mgmt_req
	$(call frozen_config,$(FROZEN_DIR)/fault/start.def,$(FROZEN_DIR)/fault/$(DESIGN_NAME).toml)
	signoff run $(FROZEN_DIR)/fault/$(DESIGN_NAME).toml --only frozen --out $(FROZEN_DIR)/fault/signoff \
	    > $(FROZEN_DIR)/fault/signoff.log 2>&1; test $$? -eq 1
	grep "^FAIL  *frozen  *3 of 4 items passed" $(FROZEN_DIR)/fault/signoff.log
	grep "fail pins: 1 changes: mgmt_req " $(FROZEN_DIR)/fault/signoff.log
	@echo "frozen-fault: the frozen check failed on the moved pin, as it must"
