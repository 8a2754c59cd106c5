# Didim-PBR tool set

BUILD ?= build
THREADS ?= 8
DESIGN_NAME ?= didim_pbr

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Check that the four tools are installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) found"

# Run a layout script: $(PNR) script.tcl
PNR = $(PNR_TOOL) -no_init -threads $(THREADS) -exit
# What the flow's own Makefile needs to run the place-and-route tool
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_TOOL)
# Repair on the routed layout, with the area price of its setup moves (share of area per share of period)
export ROUTED_REPAIR_TCL = $(CURDIR)/tools/routed_repair.tcl
# Hold repair that pads only the ends under the margin
export HOLD_REPAIR_TCL = $(CURDIR)/tools/hold_repair.tcl
export REPAIR_AREA_PER_PERIOD = 20

export FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

# RTL sources: those that design.json lists, else every file in rtl/
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
    $(sort $(wildcard rtl/*.v rtl/*.sv)))

# Synthesis
# DFFHQx4 has no scan twin, so it is barred beside the cells that the layout flow bars.
# The full adder FAx1 is barred too, because its sum output put 55 to 115 ps per stage into the credit loop.
SYNTH_DIR = $(BUILD)/synth
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* FAx1_ASAP7*
SYNTH_SETTINGS = $(THREADS) $(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE)

.PHONY: synth
synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/inputs.sha: FORCE
	@flow/stamp.sh $@ "$(SYNTH_SETTINGS)" $(RTL_FILES) constraints/func.sdc constraints/flow.sdc tools/synth.tcl

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R SYNTH_KEEP_MODULES="pbr_*" \
	SYNTH_SYNC_MODULES="pbr_sync pbr_reset_sync pbr_clock_gate" RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/flow.sdc \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/flow.sdc $(SYNTH_DIR)/$(DESIGN_NAME).sdc
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Equivalence of the last netlist of the flow with the RTL
# The checker refuses links and inputs in its working folder, so it runs in the real folder with the inputs below it.
# Scan is held off and the scan outputs, which only the netlist drives, are left out of both sides.
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_NETLIST = $(BUILD)/place/$(DESIGN_NAME).v

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha: FORCE $(EQUIV_NETLIST)
	@flow/stamp.sh $@ "$(SS_LIBS) $(MACRO_LIBS)" $(RTL_FILES) $(EQUIV_NETLIST) tools/eqcheck.yaml tools/tools.mk

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/pass
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/drop_port.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SS_LIBS) $(MACRO_LIBS))))|" tools/eqcheck.yaml > $(EQUIV_DIR)/in/job.yaml
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
	touch $@

.PHONY: FORCE
FORCE:

empty :=
space := $(empty) $(empty)
comma := ,
