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

include flow/views.mk
