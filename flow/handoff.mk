# Hand-off views of the routed layout

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DB = $(FINAL_DIR)/$(DESIGN_NAME).odb
HANDOFF_THREADS = 4
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .v .lef .spef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc \
    _clock_latency.csv)

# Outputs on three edges and both clocks, compared across the corners' models
HANDOFF_OUTPUTS = xb_req_valid[0] xb_ready pc0_ready pc3_crd_rtn[0] mgmt_ack

TT_LIBS = $(subst _SS_,_TT_,$(SS_LIBS))
HANDOFF_LIBS_ss = $(SS_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_tt = $(TT_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_ff = $(FF_LIBS) $(MACRO_LIBS)
HANDOFF_SESSION = DESIGN_NAME=$(DESIGN_NAME) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_DB) \
    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME).spef

# Port groups whose setup and hold are compared between the routed netlist and each model
HANDOFF_GROUPS = pc0 pc1 pc2 pc3 xb mgmt scan
HANDOFF_CORNERS = ss tt ff
HANDOFF_SLACKS = $(foreach corner,$(HANDOFF_CORNERS),$(corner) \
    $(addprefix $(HANDOFF_WORK)/ports_$(corner)_,flat.txt resolved.txt model.txt))
HANDOFF_PORTS = HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_GROUPS="$(HANDOFF_GROUPS)" $(PNR) flow/handoff_ports.tcl

.PHONY: handoff handoff-fault
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# GDS and netlist as routed; the final stage writes its DEF after them
$(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).v: $(FINAL_DIR)/$(DESIGN_NAME).def
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(notdir $@) $@

# Abstract and parasitics, one session
$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).spef &: $(FINAL_DIR)/$(DESIGN_NAME).def flow/handoff.tcl
	mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract and parasitics of $(HANDOFF_DB)"
	$(HANDOFF_SESSION) $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/extract.log

# The models take their input slews from their own tables, so the drivers are left out of their constraints
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(HANDOFF_WORK)
	grep -q "^set_driving_cell" $<
	sed "/^set_driving_cell/d" $< > $@
	! grep -q "set_driving_cell" $@

# Liberty model of each corner, one session each with that corner's libraries alone
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME).spef $(HANDOFF_WORK)/func_model.sdc flow/handoff_timing.tcl
	@echo "handoff: $* model"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc \
	    HANDOFF_VIEW=$@ $(PNR) flow/handoff_timing.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/model_$*.log

# Constraints of each mode, written out at SS so that they no longer need the arrival helpers
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/$(DESIGN_NAME).spef flow/handoff_timing.tcl
	@echo "handoff: $* constraints"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_ss)" HANDOFF_CORNER=ss HANDOFF_SDC=$< \
	    HANDOFF_VIEW=$@ $(PNR) flow/handoff_timing.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/sdc_$*.log

# Measured clock latency at each regional gate, from the clock report of the routed layout
$(HANDOFF_DIR)/$(DESIGN_NAME)_clock_latency.csv: $(FINAL_DIR)/$(DESIGN_NAME).def scripts/clock_report.tcl
	$(MAKE) --no-print-directory clock-report
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/clock_latency.csv $@

# Port slack of the routed netlist at each corner, which also writes the harness and the resolved constraints
# for the model's session
$(HANDOFF_WORK)/ports_%_flat.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).spef constraints/func.sdc flow/handoff_ports.tcl
	@echo "handoff: $* port slack of the routed netlist"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_CORNER=$* HANDOFF_PORT_VIEW=flat \
	    HANDOFF_SDC=constraints/func.sdc HANDOFF_SLACKS=$@ $(HANDOFF_PORTS) > $(HANDOFF_WORK)/ports_$*_flat.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/ports_$*_flat.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ports_$*_flat.log

# Port slack of the routed netlist and of each model, as one cell in the harness, under the resolved constraints
$(HANDOFF_WORK)/ports_%_resolved.txt: $(HANDOFF_WORK)/ports_%_flat.txt
	@echo "handoff: $* port slack of the routed netlist under the resolved constraints"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_CORNER=$* HANDOFF_PORT_VIEW=resolved \
	    HANDOFF_SLACKS=$@ $(HANDOFF_PORTS) > $(HANDOFF_WORK)/ports_$*_resolved.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/ports_$*_resolved.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ports_$*_resolved.log

$(HANDOFF_WORK)/ports_%_model.txt: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_WORK)/ports_%_flat.txt
	@echo "handoff: $* port slack of the model"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_CORNER=$* HANDOFF_PORT_VIEW=model HANDOFF_MODEL=$< \
	    HANDOFF_SLACKS=$@ $(HANDOFF_PORTS) > $(HANDOFF_WORK)/ports_$*_model.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/ports_$*_model.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ports_$*_model.log

# Compare the abstract with the routed DEF, the models by corner and with the routed netlist, then list the views
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(filter %.txt,$(HANDOFF_SLACKS)) flow/handoff_compare.tcl
	tclsh flow/handoff_compare.tcl -outputs "$(HANDOFF_OUTPUTS)" \
	    -models "$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_,ss.lib tt.lib ff.lib)" \
	    -abstract $(HANDOFF_DIR)/$(DESIGN_NAME).lef -layout $(FINAL_DIR)/$(DESIGN_NAME).def \
	    -slacks "$(HANDOFF_SLACKS)" -table $(HANDOFF_DIR)/compare.txt
	@{ \
	    echo "Hand-off views of $(DESIGN_NAME)"; \
	    echo "Layout $(HANDOFF_DB), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' plus uncommitted changes')"; \
	    echo; \
	    printf "%-22s %-10s %s\n" File Corner Session; \
	    printf "%-22s %-10s %s\n" $(DESIGN_NAME).gds - "copy of $(FINAL_DIR)/$(DESIGN_NAME).gds"; \
	    printf "%-22s %-10s %s\n" $(DESIGN_NAME).v - "copy of $(FINAL_DIR)/$(DESIGN_NAME).v"; \
	    printf "%-22s %-10s %s\n" $(DESIGN_NAME).lef - "extract: routed database, no libraries"; \
	    printf "%-22s %-10s %s\n" $(DESIGN_NAME).spef "SS TT FF" "extract: one extraction, the rules hold one process corner"; \
	    for corner in SS TT FF; do \
	        name=$$(echo $$corner | tr A-Z a-z); \
	        printf "%-22s %-10s %s\n" $(DESIGN_NAME)_$$name.lib $$corner \
	            "model_$$name: $$corner and SRAM libraries, SPEF, func SDC without set_driving_cell"; \
	    done; \
	    for mode in func shift; do \
	        printf "%-22s %-10s %s\n" $(DESIGN_NAME)_$$mode.sdc SS \
	            "sdc_$$mode: SS and SRAM libraries, SPEF, constraints/$$mode.sdc written standalone"; \
	    done; \
	    printf "%-22s %-10s %s\n" $(DESIGN_NAME)_clock_latency.csv "SS FF" "make clock-report: arrival and enable slack at each regional gate"; \
	    printf "%-22s %-10s %s\n" compare.txt "SS TT FF" \
	        "compare: abstract against the routed DEF, models by corner, port slack of each model against the routed netlist"; \
	    echo; \
	    echo "The SRAM libraries have one typical corner and serve every corner. Session logs are in work/."; \
	    echo; \
	    cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) compare.txt; \
	} > $@
	@cat $@

# The comparison must fail on each bad view: the slow model in the fast place, and a pin moved in the abstract
handoff-fault: $(HANDOFF_VIEWS) $(filter %.txt,$(HANDOFF_SLACKS))
	@echo "handoff-fault: the corner order must fail with the SS model in the FF place"
	tclsh flow/handoff_compare.tcl -outputs "$(HANDOFF_OUTPUTS)" \
	    -models "$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_,ss.lib tt.lib ss.lib)" \
	    > $(HANDOFF_WORK)/compare_fault.log 2>&1; test $$? -eq 1
	grep "^handoff: FAIL .* outputs out of corner order" $(HANDOFF_WORK)/compare_fault.log
	@echo "handoff-fault: the port slack must fail with the SS model timed at FF"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_ff)" HANDOFF_CORNER=ff HANDOFF_PORT_VIEW=model \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/$(DESIGN_NAME)_ss.lib HANDOFF_SLACKS=$(HANDOFF_WORK)/ports_ff_fault.txt \
	    $(HANDOFF_PORTS) > $(HANDOFF_WORK)/ports_ff_fault.log 2>&1 || { tail -20 $(HANDOFF_WORK)/ports_ff_fault.log; exit 1; }
	tclsh flow/handoff_compare.tcl -slacks "ff $(addprefix $(HANDOFF_WORK)/ports_ff_,flat.txt resolved.txt fault.txt)" \
	    > $(HANDOFF_WORK)/compare_slack_fault.log 2>&1; test $$? -eq 1
	grep "^handoff: FAIL .* hold of the model is .* ps optimistic" $(HANDOFF_WORK)/compare_slack_fault.log
	@echo "handoff-fault: the abstract must fail with tests/cases/handoff/pin_moved.tcl"
	tclsh tests/cases/handoff/pin_moved.tcl $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_WORK)/pin_moved.lef
	tclsh flow/handoff_compare.tcl -abstract $(HANDOFF_WORK)/pin_moved.lef -layout $(FINAL_DIR)/$(DESIGN_NAME).def \
	    > $(HANDOFF_WORK)/compare_abstract_fault.log 2>&1; test $$? -eq 1
	grep "^handoff: FAIL pin pc0_valid is at" $(HANDOFF_WORK)/compare_abstract_fault.log
	grep -q "^handoff: faults found: 1, FAIL" $(HANDOFF_WORK)/compare_abstract_fault.log
	@echo "handoff-fault: the comparison failed on each bad view, as it must"
