# Hand-off views of the routed layout

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS = 4

# Routed layout to hand off, a folder with didim_pbr.odb, .def, .gds and .v
HANDOFF_SOURCE ?= $(FINAL_DIR)
HANDOFF_DB = $(HANDOFF_SOURCE)/$(DESIGN_NAME).odb

# The rules name the layout's files by their full paths, which no rule of the flow names, so that the hand-off
# never rebuilds a flow stage
HANDOFF_LAYOUT = $(abspath $(HANDOFF_SOURCE))/$(DESIGN_NAME)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .v .lef .spef _ss.lib _tt.lib _ff.lib \
    _shift_ss.lib _shift_ff.lib _func.sdc _shift.sdc _clock_latency.csv)
HANDOFF_MODELS = $(filter %.lib,$(HANDOFF_VIEWS))

# Outputs on three edges and both clocks, compared across the corners' models
HANDOFF_OUTPUTS = xb_req_valid[0] xb_ready pc0_ready pc3_crd_rtn[0] mgmt_ack

# Clock pins that every model must keep as clock pins
HANDOFF_CLOCK_PINS = clk_core clk_mgmt

TT_LIBS = $(subst _SS_,_TT_,$(SS_LIBS))
HANDOFF_LIBS_ss = $(SS_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_tt = $(TT_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_ff = $(FF_LIBS) $(MACRO_LIBS)
HANDOFF_SESSION = DESIGN_NAME=$(DESIGN_NAME) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_DB) \
    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME).spef

# Scenes of the models: the functional mode at each corner, and shift mode at SS and FF
HANDOFF_FUNC_SCENES = ss tt ff
HANDOFF_SHIFT_SCENES = shift_ss shift_ff
HANDOFF_SCENES = $(HANDOFF_FUNC_SCENES) $(HANDOFF_SHIFT_SCENES)

# Corner and mode of the scene that a pattern rule's stem names
HANDOFF_SCENE_CORNER = $(lastword $(subst _, ,$*))
HANDOFF_SCENE_MODE = $(if $(filter shift_%,$*),shift,func)

# Port groups whose setup and hold are compared between the routed netlist and each model
HANDOFF_GROUPS = pc0 pc1 pc2 pc3 xb mgmt scan
HANDOFF_SLACKS = $(foreach scene,$(HANDOFF_SCENES),$(scene) \
    $(addprefix $(HANDOFF_WORK)/ports_$(scene)_,flat.txt resolved.txt model.txt))
HANDOFF_PORTS = HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_GROUPS="$(HANDOFF_GROUPS)" $(PNR) flow/handoff_ports.tcl

.PHONY: handoff handoff-fault
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# GDS and netlist as routed; the final stage writes its DEF after them
$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .v): $(HANDOFF_DIR)/%: $(abspath $(HANDOFF_SOURCE))/% $(HANDOFF_LAYOUT).def
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/$(notdir $@) $@

# Abstract and parasitics, one session
$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).spef &: $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT).def flow/handoff.tcl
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

# Leave out the drivers for the shift models too, and split clk_scan into one clock a pin. The model writer ties
# every arc of a clock to its first pin, so with one clock on both pins clk_mgmt lost its clock role and the arcs
# of the clk_mgmt flops hung on clk_core. Both clocks keep the period and edges of clk_scan.
$(HANDOFF_WORK)/shift_model.sdc: constraints/shift.sdc
	mkdir -p $(HANDOFF_WORK)
	grep -q "^set_driving_cell" $<
	grep -q "^create_clock -name clk_scan .* \[get_ports {clk_core clk_mgmt}\]$$" $<
	sed -e "/^set_driving_cell/d" \
	    -e "s/^create_clock -name clk_scan \(.*\) \[get_ports {clk_core clk_mgmt}\]$$/create_clock -name clk_scan \1 [get_ports clk_core]\ncreate_clock -name clk_scan_mgmt \1 [get_ports clk_mgmt]/" \
	    $< > $@
	! grep -q "set_driving_cell" $@
	test $$(grep -c "^create_clock" $@) -eq 2

# Liberty model of each scene, one session each with that corner's libraries alone
$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(HANDOFF_FUNC_SCENES))): $(HANDOFF_WORK)/func_model.sdc
$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(HANDOFF_SHIFT_SCENES))): $(HANDOFF_WORK)/shift_model.sdc

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME).spef flow/handoff_timing.tcl
	@echo "handoff: $* model"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_$(HANDOFF_SCENE_CORNER))" HANDOFF_CORNER=$(HANDOFF_SCENE_CORNER) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/$(HANDOFF_SCENE_MODE)_model.sdc HANDOFF_VIEW=$@ \
	    $(PNR) flow/handoff_timing.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/model_$*.log

# Constraints of each mode, written out at SS so that they no longer need the arrival helpers
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/$(DESIGN_NAME).spef flow/handoff_timing.tcl
	@echo "handoff: $* constraints"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_ss)" HANDOFF_CORNER=ss HANDOFF_SDC=$< \
	    HANDOFF_VIEW=$@ $(PNR) flow/handoff_timing.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/sdc_$*.log

# Measured clock latency at each regional gate, from the clock report of the source layout. The report runs
# with the layout's DEF marked old, so that make never rebuilds a flow stage for it.
$(HANDOFF_DIR)/$(DESIGN_NAME)_clock_latency.csv: $(HANDOFF_LAYOUT).def scripts/clock_report.tcl
	$(MAKE) --no-print-directory clock-report FINAL_DIR=$(HANDOFF_SOURCE) THREADS=$(HANDOFF_THREADS) \
	    -o $(HANDOFF_SOURCE)/$(DESIGN_NAME).def
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/clock_latency.csv $@

# Port slack of the routed netlist in each scene, which also writes the harness and the resolved constraints
# for the model's session
$(patsubst %,$(HANDOFF_WORK)/ports_%_flat.txt,$(HANDOFF_FUNC_SCENES)): constraints/func.sdc
$(patsubst %,$(HANDOFF_WORK)/ports_%_flat.txt,$(HANDOFF_SHIFT_SCENES)): constraints/shift.sdc

$(HANDOFF_WORK)/ports_%_flat.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).spef flow/handoff_ports.tcl
	@echo "handoff: $* port slack of the routed netlist"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_$(HANDOFF_SCENE_CORNER))" HANDOFF_SCENE=$* HANDOFF_PORT_VIEW=flat \
	    HANDOFF_SDC=constraints/$(HANDOFF_SCENE_MODE).sdc HANDOFF_SLACKS=$@ $(HANDOFF_PORTS) \
	    > $(HANDOFF_WORK)/ports_$*_flat.log 2>&1 || { tail -20 $(HANDOFF_WORK)/ports_$*_flat.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ports_$*_flat.log

# Port slack of the routed netlist and of each model, as one cell in the harness, under the resolved constraints
$(HANDOFF_WORK)/ports_%_resolved.txt: $(HANDOFF_WORK)/ports_%_flat.txt
	@echo "handoff: $* port slack of the routed netlist under the resolved constraints"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_$(HANDOFF_SCENE_CORNER))" HANDOFF_SCENE=$* HANDOFF_PORT_VIEW=resolved \
	    HANDOFF_SLACKS=$@ $(HANDOFF_PORTS) > $(HANDOFF_WORK)/ports_$*_resolved.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/ports_$*_resolved.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ports_$*_resolved.log

$(HANDOFF_WORK)/ports_%_model.txt: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_WORK)/ports_%_flat.txt
	@echo "handoff: $* port slack of the model"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_$(HANDOFF_SCENE_CORNER))" HANDOFF_SCENE=$* HANDOFF_PORT_VIEW=model \
	    HANDOFF_MODEL=$< HANDOFF_SLACKS=$@ $(HANDOFF_PORTS) > $(HANDOFF_WORK)/ports_$*_model.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/ports_$*_model.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/ports_$*_model.log

# Compare the abstract with the routed DEF, the models by corner, their clock pins, and each model with the
# routed netlist, then list the views
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(filter %.txt,$(HANDOFF_SLACKS)) $(HANDOFF_LAYOUT).def flow/handoff_compare.tcl
	tclsh flow/handoff_compare.tcl -outputs "$(HANDOFF_OUTPUTS)" \
	    -models "$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_,ss.lib tt.lib ff.lib)" \
	    -clock_pins "$(HANDOFF_CLOCK_PINS)" -libraries "$(HANDOFF_MODELS)" \
	    -abstract $(HANDOFF_DIR)/$(DESIGN_NAME).lef -layout $(HANDOFF_SOURCE)/$(DESIGN_NAME).def \
	    -slacks "$(HANDOFF_SLACKS)" -table $(HANDOFF_DIR)/compare.txt
	@{ \
	    echo "Hand-off views of $(DESIGN_NAME)"; \
	    echo "Layout $(HANDOFF_SOURCE), database sha256 $$(sha256sum < $(HANDOFF_DB) | cut -d ' ' -f 1)"; \
	    echo "Scripts at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' plus uncommitted changes')"; \
	    echo; \
	    printf "%-28s %-10s %s\n" File Corner Session; \
	    printf "%-28s %-10s %s\n" $(DESIGN_NAME).gds - "copy of $(HANDOFF_SOURCE)/$(DESIGN_NAME).gds"; \
	    printf "%-28s %-10s %s\n" $(DESIGN_NAME).v - "copy of $(HANDOFF_SOURCE)/$(DESIGN_NAME).v"; \
	    printf "%-28s %-10s %s\n" $(DESIGN_NAME).lef - "extract: routed database, no libraries"; \
	    printf "%-28s %-10s %s\n" $(DESIGN_NAME).spef "SS TT FF" "extract: one extraction, the rules hold one process corner"; \
	    for corner in SS TT FF; do \
	        name=$$(echo $$corner | tr A-Z a-z); \
	        printf "%-28s %-10s %s\n" $(DESIGN_NAME)_$$name.lib $$corner \
	            "model_$$name: $$corner and SRAM libraries, SPEF, func SDC without set_driving_cell"; \
	    done; \
	    for corner in SS FF; do \
	        name=$$(echo $$corner | tr A-Z a-z); \
	        printf "%-28s %-10s %s\n" $(DESIGN_NAME)_shift_$$name.lib $$corner \
	            "model_shift_$$name: $$corner and SRAM libraries, SPEF, shift SDC without set_driving_cell, clk_scan split by pin"; \
	    done; \
	    for mode in func shift; do \
	        printf "%-28s %-10s %s\n" $(DESIGN_NAME)_$$mode.sdc SS \
	            "sdc_$$mode: SS and SRAM libraries, SPEF, constraints/$$mode.sdc written standalone"; \
	    done; \
	    printf "%-28s %-10s %s\n" $(DESIGN_NAME)_clock_latency.csv "SS FF" \
	        "make clock-report on $(HANDOFF_SOURCE): arrival and enable slack at each regional gate"; \
	    printf "%-28s %-10s %s\n" compare.txt "SS TT FF" \
	        "compare: abstract against the routed DEF, models by corner, clock pins, port slack against the routed netlist"; \
	    echo; \
	    echo "The SRAM libraries have one typical corner and serve every corner. Session logs are in work/."; \
	    echo; \
	    cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) compare.txt; \
	} > $@
	@cat $@

# The comparison must fail on each bad view: the slow model in the fast place, a shift model whose clk_mgmt is no
# clock pin, and a pin moved in the abstract
handoff-fault: $(HANDOFF_VIEWS) $(filter %.txt,$(HANDOFF_SLACKS))
	@echo "handoff-fault: the corner order must fail with the SS model in the FF place"
	tclsh flow/handoff_compare.tcl -outputs "$(HANDOFF_OUTPUTS)" \
	    -models "$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_,ss.lib tt.lib ss.lib)" \
	    > $(HANDOFF_WORK)/compare_fault.log 2>&1; test $$? -eq 1
	grep "^handoff: FAIL .* outputs out of corner order" $(HANDOFF_WORK)/compare_fault.log
	@echo "handoff-fault: the port slack must fail with the SS model timed at FF"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_ff)" HANDOFF_SCENE=ff HANDOFF_PORT_VIEW=model \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/$(DESIGN_NAME)_ss.lib HANDOFF_SLACKS=$(HANDOFF_WORK)/ports_ff_fault.txt \
	    $(HANDOFF_PORTS) > $(HANDOFF_WORK)/ports_ff_fault.log 2>&1 || { tail -20 $(HANDOFF_WORK)/ports_ff_fault.log; exit 1; }
	tclsh flow/handoff_compare.tcl -slacks "ff $(addprefix $(HANDOFF_WORK)/ports_ff_,flat.txt resolved.txt fault.txt)" \
	    > $(HANDOFF_WORK)/compare_slack_fault.log 2>&1; test $$? -eq 1
	grep "^handoff: FAIL .* hold of the model is .* ps optimistic" $(HANDOFF_WORK)/compare_slack_fault.log
	@echo "handoff-fault: the shift port slack must fail with the SS shift model timed at FF"
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_ff)" HANDOFF_SCENE=shift_ff HANDOFF_PORT_VIEW=model \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_ss.lib HANDOFF_SLACKS=$(HANDOFF_WORK)/ports_shift_ff_fault.txt \
	    $(HANDOFF_PORTS) > $(HANDOFF_WORK)/ports_shift_ff_fault.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/ports_shift_ff_fault.log; exit 1; }
	tclsh flow/handoff_compare.tcl \
	    -slacks "shift_ff $(addprefix $(HANDOFF_WORK)/ports_shift_ff_,flat.txt resolved.txt fault.txt)" \
	    > $(HANDOFF_WORK)/compare_shift_fault.log 2>&1; test $$? -eq 1
	grep "^handoff: FAIL .* shift at FF: hold of the model is .* ps optimistic" $(HANDOFF_WORK)/compare_shift_fault.log
	@echo "handoff-fault: the clock pins must fail with a shift model written with clk_scan as one clock"
	sed "/^set_driving_cell/d" constraints/shift.sdc > $(HANDOFF_WORK)/shift_one_clock.sdc
	$(HANDOFF_SESSION) FLOW_LIBS="$(HANDOFF_LIBS_ss)" HANDOFF_CORNER=ss HANDOFF_SDC=$(HANDOFF_WORK)/shift_one_clock.sdc \
	    HANDOFF_VIEW=$(HANDOFF_WORK)/$(DESIGN_NAME)_shift_one_clock.lib $(PNR) flow/handoff_timing.tcl \
	    > $(HANDOFF_WORK)/model_shift_one_clock.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_shift_one_clock.log; exit 1; }
	tclsh flow/handoff_compare.tcl -clock_pins "$(HANDOFF_CLOCK_PINS)" \
	    -libraries $(HANDOFF_WORK)/$(DESIGN_NAME)_shift_one_clock.lib > $(HANDOFF_WORK)/compare_clock_fault.log 2>&1; \
	    test $$? -eq 1
	grep "^handoff: FAIL clk_mgmt is no clock pin in $(DESIGN_NAME)_shift_one_clock.lib" $(HANDOFF_WORK)/compare_clock_fault.log
	@echo "handoff-fault: the abstract must fail with tests/cases/handoff/pin_moved.tcl"
	tclsh tests/cases/handoff/pin_moved.tcl $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_WORK)/pin_moved.lef
	tclsh flow/handoff_compare.tcl -abstract $(HANDOFF_WORK)/pin_moved.lef -layout $(HANDOFF_SOURCE)/$(DESIGN_NAME).def \
	    > $(HANDOFF_WORK)/compare_abstract_fault.log 2>&1; test $$? -eq 1
	grep "^handoff: FAIL pin pc0_valid is at" $(HANDOFF_WORK)/compare_abstract_fault.log
	grep -q "^handoff: faults found: 1, FAIL" $(HANDOFF_WORK)/compare_abstract_fault.log
	@echo "handoff-fault: the comparison failed on each bad view, as it must"

# Register-port inputs with ideal edges at SS and FF, on the hand-off's parasitics, and the failing case
# with 200 ps more hold required at the register-port clock
PORT_EDGES_SESSION = $(HANDOFF_SESSION) $(PNR) flow/port_edges.tcl

.PHONY: port-edges port-edges-fault
port-edges: $(HANDOFF_DIR)/$(DESIGN_NAME).spef flow/port_edges.tcl
	FLOW_LIBS="$(HANDOFF_LIBS_ss)" HANDOFF_CORNER=ss $(PORT_EDGES_SESSION) > $(HANDOFF_WORK)/port_edges_ss.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/port_edges_ss.log; exit 1; }
	@grep "^port-edges:" $(HANDOFF_WORK)/port_edges_ss.log
	FLOW_LIBS="$(HANDOFF_LIBS_ff)" HANDOFF_CORNER=ff $(PORT_EDGES_SESSION) > $(HANDOFF_WORK)/port_edges_ff.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/port_edges_ff.log; exit 1; }
	@grep "^port-edges:" $(HANDOFF_WORK)/port_edges_ff.log

port-edges-fault: $(HANDOFF_DIR)/$(DESIGN_NAME).spef flow/port_edges.tcl
	if FLOW_LIBS="$(HANDOFF_LIBS_ff)" HANDOFF_CORNER=ff PORT_EDGES_EXTRA_HOLD=200 $(PORT_EDGES_SESSION) \
	    > $(HANDOFF_WORK)/port_edges_fault.log 2>&1; then \
	    echo "port-edges-fault: the check passed with 200 ps more hold"; exit 1; fi
	grep "^port-edges: FAIL" $(HANDOFF_WORK)/port_edges_fault.log
	@echo "port-edges-fault: the check failed with 200 ps more hold, as it must"
