# Each stage reruns only when the content of its inputs changes: its .inputs
# file holds their checksums and is rewritten only when they differ.

FLOW_BUILD ?= $(BUILD)/flow
FLOW_SDC ?= constraints/cpr_flow.sdc
FLOW_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
OPENROAD ?= openroad
CTS_OPTIONS ?=

FLOW_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_CONFIG=$(CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) SUBCARRIERS=$(SUBCARRIERS) \
  SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) SYNTH_NETLIST=$(abspath $(FLOW_NETLIST)) SDC=$(abspath $(FLOW_SDC)) \
  CTS_OPTIONS="$(CTS_OPTIONS)"
FLOW_COMMON = flow/settings.tcl flow/libs.tcl
FLOW_TIMED = $(FLOW_COMMON) $(FLOW_SDC) $(SIGNOFF_HOME)/sdc.tcl

.PHONY: floorplan place cts global-route route final gds handoff ir-trial picture ci-flow

floorplan: $(FLOW_BUILD)/2_grid.odb
place: $(FLOW_BUILD)/5_place.odb
cts: $(FLOW_BUILD)/6_cts.odb
global-route: $(FLOW_BUILD)/7_global_route.odb
route: $(FLOW_BUILD)/8_route.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/$(TOP).gds
ir-trial: $(FLOW_BUILD)/reports/ir.figures
picture: $(FLOW_BUILD)/reports/layout.png
ci-flow: $(FLOW_BUILD)/ci_checks.passed

# $(call flow-inputs,FILES,WORDS) writes the layout tool's version, WORDS and the checksums of FILES
define flow-inputs
@mkdir -p $(@D)
@{ $(LAYOUT) -version; echo "$(2)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call flow-stage,SCRIPT) runs one stage and keeps its log beside the database
define flow-stage
$(FLOW_ENV) $(LAYOUT) $(LAYOUT_FLAGS) -log $(FLOW_BUILD)/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

$(FLOW_BUILD)/1_floorplan.inputs: $(FLOW_NETLIST) FORCE
	$(call flow-inputs,$(FLOW_NETLIST) $(SRAM_LEF) $(FLOW_COMMON) flow/floorplan.tcl,TOP=$(TOP) SUBCARRIERS=$(SUBCARRIERS))
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.inputs
	$(call flow-stage,floorplan)

$(FLOW_BUILD)/2_grid.inputs: $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/1_floorplan.def $(FLOW_COMMON) flow/grid.tcl,CONFIG=$(CONFIG))
$(FLOW_BUILD)/2_grid.odb: $(FLOW_BUILD)/2_grid.inputs
	$(call flow-stage,grid)

$(FLOW_BUILD)/3_scan.inputs: $(FLOW_BUILD)/2_grid.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/2_grid.def $(FLOW_COMMON) flow/scan_swap.tcl)
$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.inputs
	$(call flow-stage,scan_swap)

$(FLOW_BUILD)/4_global_place.inputs: $(FLOW_BUILD)/3_scan.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/3_scan.def $(FLOW_TIMED) $(SRAM_LIB) flow/global_place.tcl flow/spares.tcl,CONFIG=$(CONFIG))
$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/4_global_place.inputs
	$(call flow-stage,global_place)

$(FLOW_BUILD)/ci_checks.inputs: $(FLOW_BUILD)/4_global_place.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/4_global_place.def $(FLOW_TIMED) $(SRAM_LIB) flow/ci_checks.tcl,SUBCARRIERS=$(SUBCARRIERS))
$(FLOW_BUILD)/ci_checks.passed: $(FLOW_BUILD)/ci_checks.inputs
	$(call flow-stage,ci_checks)
	grep '^ci check' $(FLOW_BUILD)/ci_checks.log > $@

$(FLOW_BUILD)/5_place.inputs: $(FLOW_BUILD)/4_global_place.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/4_global_place.def $(FLOW_TIMED) $(SRAM_LIB) flow/report.tcl flow/place.tcl flow/place_hold.tcl)
$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_place.inputs
	$(call flow-stage,place)
	$(call flow-stage,place_hold)
	cat $(FLOW_BUILD)/reports/5_place.figures

$(FLOW_BUILD)/6_cts.inputs: $(FLOW_BUILD)/5_place.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/5_place.def $(FLOW_TIMED) $(SRAM_LIB) flow/report.tcl flow/cts.tcl,$(CTS_OPTIONS))
$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.inputs
	$(call flow-stage,cts)
	cat $(FLOW_BUILD)/reports/6_cts_tree.figures $(FLOW_BUILD)/reports/6_cts.figures

$(FLOW_BUILD)/ir.inputs: $(FLOW_BUILD)/5_place.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/5_place.def $(FLOW_TIMED) $(SRAM_LIB) flow/report.tcl flow/ir_trial.tcl)
$(FLOW_BUILD)/reports/ir.figures: $(FLOW_BUILD)/ir.inputs
	$(call flow-stage,ir_trial)
	cat $@

$(FLOW_BUILD)/picture.inputs: $(FLOW_BUILD)/final.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/final.def $(FLOW_COMMON) flow/picture.tcl)
$(FLOW_BUILD)/reports/layout.png: $(FLOW_BUILD)/picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE=$(abspath $@) $(FLOW_ENV) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

$(FLOW_BUILD)/7_global_route.inputs: $(FLOW_BUILD)/6_cts.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/6_cts.def $(FLOW_TIMED) $(SRAM_LIB) flow/report.tcl flow/global_route.tcl)
$(FLOW_BUILD)/7_global_route.odb: $(FLOW_BUILD)/7_global_route.inputs
	$(call flow-stage,global_route)
	cat $(FLOW_BUILD)/reports/7_global_route_first.figures $(FLOW_BUILD)/reports/7_global_route.figures

$(FLOW_BUILD)/8_route.inputs: $(FLOW_BUILD)/7_global_route.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/7_global_route.def $(FLOW_TIMED) $(SRAM_LIB) flow/report.tcl flow/route.tcl)
$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/8_route.inputs
	$(call flow-stage,route)
	cat $(FLOW_BUILD)/reports/8_route.figures

$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/8_route.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/8_route.def $(FLOW_TIMED) $(SRAM_LIB) flow/report.tcl flow/final.tcl)
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(call flow-stage,final)
	cat $(FLOW_BUILD)/reports/final.figures

# the GDS merge runs in KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_BUILD)/gds.inputs: $(FLOW_BUILD)/final.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/final.def $(SRAM_LEF) flow/stream_gds.py)
$(FLOW_BUILD)/$(TOP).gds: $(FLOW_BUILD)/gds.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) TOP=$(TOP) $(KLAYOUT_PYTHON) flow/stream_gds.py $(FLOW_BUILD)/final.def $@ \
	  > $(FLOW_BUILD)/stream.log 2>&1 || { tail -20 $(FLOW_BUILD)/stream.log; exit 1; }
	tail -1 $(FLOW_BUILD)/stream.log

# hand-off views, each timing view from a session with its corner alone
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_DIR)/$(TOP).lef \
  $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP).gds \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) $(HANDOFF_DIR)/README.rst

handoff: $(HANDOFF_VIEWS)

# $(call handoff-session,STEP,CORNER,MODE,LOG) runs flow/handoff.tcl once
define handoff-session
@mkdir -p $(HANDOFF_DIR)
HANDOFF_STEP=$(1) CORNER=$(2) MODE=$(3) MODE_SDC=constraints/$(SDC_NAME)_$(3).sdc HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  TIMING_MODEL_HOOK=$(TIMING_MODEL_HOOK) $(FLOW_ENV) \
  $(LAYOUT) $(LAYOUT_FLAGS) -log $(HANDOFF_DIR)/$(4).log flow/handoff.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/$(4).log; exit 1; }
endef

# the extraction and the functional constraints at SS, then the shift constraints on that SPEF
$(HANDOFF_DIR)/$(TOP)_func.sdc: $(FLOW_BUILD)/final.odb $(SDC_FUNC) $(SIGNOFF_HOME)/sdc.tcl flow/handoff.tcl
	$(call handoff-session,extract,ss,func,handoff_func)
	@grep -h '^reference register' $(HANDOFF_DIR)/handoff_func.log
	@test -f $(HANDOFF_DIR)/$(TOP).spef && test -f $(HANDOFF_DIR)/$(TOP)_func_model.sdc
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_DIR)/$(TOP)_func.sdc
	@test -f $@
$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_DIR)/$(TOP)_func.sdc $(SDC_SHIFT)
	$(call handoff-session,constraints,ss,shift,handoff_shift)
	@grep -h '^reference register' $(HANDOFF_DIR)/handoff_shift.log

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_func.sdc $(TIMING_MODEL_HOOK)
	$(call handoff-session,model,$*,func,handoff_$*)
	@test -f $@
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_ss.lib
	@test -f $@

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.v $@
$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_BUILD)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
# the views' README names the configuration's top
$(HANDOFF_DIR)/README.rst: flow/handoff_readme.rst
	@mkdir -p $(@D)
	sed 's/@TOP@/$(TOP)/g' $< > $@
