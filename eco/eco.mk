# ECO 1 on the routed database of release 1.1. The frozen RTL, model,
# testbench and flow stay as they are: the change is a patch applied to a copy
# of the sources, synthesized with the released settings, and a script that
# edits the released database. Each stage reruns only when the content of its
# inputs changes.

ECO_START := build/$(ECO_START_CONFIG)/flow

FLOW_BUILD ?= $(BUILD)/flow
FLOW_SDC ?= constraints/cpr_flow.sdc
# the ECO has no placement or tree stage of its own, so the bad inputs of the
# floorplan and tree checks are built from the start's
PLACED_DEF ?= $(ECO_START)/4_global_place.def
CTS_DEF ?= $(ECO_START)/6_cts.def
SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(abspath $(FLOW_BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) SUBCARRIERS=$(SUBCARRIERS) \
  SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) SDC=$(abspath $(FLOW_SDC))
ECO_ENV = $(FLOW_ENV) START_ODB=$(abspath $(ECO_START))/final.odb EDIT=$(abspath $(FLOW_BUILD))/eco1_edit.txt \
  HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)"

.PHONY: eco-start eco gds handoff picture
eco: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/$(TOP).gds
picture: $(FLOW_BUILD)/reports/layout.png

include eco/source.mk

# release 1.1 to GDS, as its own configuration builds it
eco-start:
	$(MAKE) --no-print-directory CONFIG=$(ECO_START_CONFIG) gds

# the edit is worked out from the released netlist and the patched one, then
# made on the released database, and hold at FF is read in each mode
ECO_INPUTS := $(ECO_START)/final.def $(ECO_START)/final.v $(SYNTH_DIR)/$(TOP).v eco/patch_netlist.py eco/eco1.tcl eco/eco1_hold.tcl \
  tools/tools.mk flow/settings.tcl flow/libs.tcl flow/report.tcl $(FLOW_SDC) constraints/cpr_func.sdc constraints/cpr_shift.sdc $(SIGNOFF_HOME)/sdc.tcl $(SRAM_LIB)

$(FLOW_BUILD)/eco1.inputs: $(SYNTH_DIR)/$(TOP).v eco-start FORCE
	@mkdir -p $(@D)
	@{ $(LAYOUT) -version; echo "THREADS=$(THREADS)"; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco1.inputs
	python3 eco/patch_netlist.py $(ECO_START)/final.v $(SYNTH_DIR)/$(TOP).v $(PLATFORM_DIR)/lib/NLDM \
	  $(FLOW_BUILD)/eco1_edit.txt $(FLOW_BUILD)/eco1_edit.rpt > $(FLOW_BUILD)/eco1_edit.log 2>&1 || { tail -5 $(FLOW_BUILD)/eco1_edit.log; exit 1; }
	@grep '^patch:' $(FLOW_BUILD)/eco1_edit.log
	python3 eco/patch_netlist.py --check $(ECO_START)/final.v $(SYNTH_DIR)/$(TOP).v $(PLATFORM_DIR)/lib/NLDM $(FLOW_BUILD)/eco1_edit.txt \
	  > $(FLOW_BUILD)/eco1_edit_check.log 2>&1 || { tail -5 $(FLOW_BUILD)/eco1_edit_check.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/eco1_edit_check.log
	$(ECO_ENV) $(LAYOUT) $(LAYOUT_FLAGS) -log $(FLOW_BUILD)/eco1.log eco/eco1.tcl > /dev/null || { tail -20 $(FLOW_BUILD)/eco1.log; exit 1; }
	@for mode in func shift; do \
	  MODE=$$mode MODE_SDC=$(CURDIR)/constraints/cpr_$$mode.sdc $(ECO_ENV) $(LAYOUT) $(LAYOUT_FLAGS) -log $(FLOW_BUILD)/eco1_hold_$$mode.log \
	    eco/eco1_hold.tcl > /dev/null || { tail -5 $(FLOW_BUILD)/eco1_hold_$$mode.log; exit 1; }; \
	  grep '^eco1 hold' $(FLOW_BUILD)/eco1_hold_$$mode.log; \
	done
	cat $(FLOW_BUILD)/reports/eco1.figures $(FLOW_BUILD)/reports/final.figures

# GDS merge, in KLayout's Python module
$(FLOW_BUILD)/gds.inputs: $(FLOW_BUILD)/final.odb FORCE
	@{ sha256sum $(FLOW_BUILD)/final.def $(SRAM_LEF) flow/stream_gds.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_BUILD)/$(TOP).gds: $(FLOW_BUILD)/gds.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) TOP=$(TOP) $(KLAYOUT_PYTHON) flow/stream_gds.py $(FLOW_BUILD)/final.def $@ \
	  > $(FLOW_BUILD)/stream.log 2>&1 || { tail -20 $(FLOW_BUILD)/stream.log; exit 1; }
	tail -1 $(FLOW_BUILD)/stream.log

$(FLOW_BUILD)/reports/layout.png: $(FLOW_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE=$(abspath $@) $(FLOW_ENV) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# hand-off views of the ECO layout, each timing view from a session with its
# corner alone, by the released scripts
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_DIR)/$(TOP).lef \
  $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP).gds \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) $(HANDOFF_DIR)/README.rst

handoff: $(HANDOFF_VIEWS)

define handoff-session
@mkdir -p $(HANDOFF_DIR)
HANDOFF_STEP=$(1) CORNER=$(2) MODE=$(3) MODE_SDC=constraints/cpr_$(3).sdc HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  TIMING_MODEL_HOOK=$(TIMING_MODEL_HOOK) $(FLOW_ENV) \
  $(LAYOUT) $(LAYOUT_FLAGS) -log $(HANDOFF_DIR)/$(4).log flow/handoff.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/$(4).log; exit 1; }
endef

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(FLOW_BUILD)/final.odb constraints/cpr_func.sdc $(SIGNOFF_HOME)/sdc.tcl flow/handoff.tcl
	$(call handoff-session,extract,ss,func,handoff_func)
	@grep -h '^reference register' $(HANDOFF_DIR)/handoff_func.log
	@test -f $(HANDOFF_DIR)/$(TOP).spef && test -f $(HANDOFF_DIR)/$(TOP)_func_model.sdc
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_DIR)/$(TOP)_func.sdc
	@test -f $@
$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_DIR)/$(TOP)_func.sdc constraints/cpr_shift.sdc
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
$(HANDOFF_DIR)/README.rst: flow/handoff_readme.rst
	@mkdir -p $(@D)
	sed 's/@TOP@/$(TOP)/g' $< > $@

# the ECO's own checks, each seen to fail on its bad input with its own line
ECO_FAULT_DIR := $(BUILD)/eco_faults
eco_swapped_operand_EXPECT := ^patch check: the patched netlist differs from the new one at [1-9]
eco_loop_load_EXPECT := ^the patch would load .*, an output of the loop register u_core\.u_loop\.freq_q\[0\]
eco_wide_hold_EXPECT := hold at FF in mode func-wide-hold is -?[0-9.]+ ps, under the 5\.0 ps

.PHONY: eco-faults eco-fault-eco_swapped_operand eco-fault-eco_loop_load eco-fault-eco_wide_hold
eco-faults: eco-fault-eco_swapped_operand eco-fault-eco_loop_load eco-fault-eco_wide_hold

# $(call eco-fault-verdict,NAME,COMMAND) runs the check on the bad input and names what it printed
define eco-fault-verdict
@if $(2) > $(ECO_FAULT_DIR)/$(1).log 2>&1; then \
  echo "MISSED $(1): the check passed"; exit 1; \
elif grep -qE '$($(1)_EXPECT)' $(ECO_FAULT_DIR)/$(1).log; then \
  echo "CAUGHT $(1): $$(grep -m1 -oE '$($(1)_EXPECT).*' $(ECO_FAULT_DIR)/$(1).log | cut -c1-160)"; \
else \
  echo "MISSED $(1): the check failed without '$($(1)_EXPECT)' (see $(ECO_FAULT_DIR)/$(1).log)"; exit 1; \
fi
endef

eco-fault-eco_swapped_operand: $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@python3 tests/cases/faults/eco_swapped_operand.py $(FLOW_BUILD)/eco1_edit.txt $(ECO_FAULT_DIR)/swapped_edit.txt
	$(call eco-fault-verdict,eco_swapped_operand,python3 eco/patch_netlist.py --check $(ECO_START)/final.v $(SYNTH_DIR)/$(TOP).v \
	  $(PLATFORM_DIR)/lib/NLDM $(ECO_FAULT_DIR)/swapped_edit.txt)

# the bad RTL is synthesized with the released settings, as the ECO's own RTL is
ECO_LOOP_LOAD_RTL := $(patsubst $(ECO_SOURCE)/rtl/cpr_registers.sv,$(ECO_FAULT_DIR)/cpr_registers.sv,$(RTL_FILES))
eco-fault-eco_loop_load: $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@python3 tests/cases/faults/eco_loop_load.py $(ECO_SOURCE)/rtl/cpr_registers.sv $(ECO_FAULT_DIR)/cpr_registers.sv
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_FAULT_DIR)/synth RTL_FILES="$(ECO_LOOP_LOAD_RTL)" > $(ECO_FAULT_DIR)/synth.log 2>&1 \
	  || { tail -5 $(ECO_FAULT_DIR)/synth.log; echo "MISSED eco_loop_load: the bad RTL did not synthesize"; exit 1; }
	$(call eco-fault-verdict,eco_loop_load,python3 eco/patch_netlist.py $(ECO_START)/final.v $(ECO_FAULT_DIR)/synth/$(TOP).v \
	  $(PLATFORM_DIR)/lib/NLDM $(ECO_FAULT_DIR)/loop_edit.txt $(ECO_FAULT_DIR)/loop_edit.rpt)

eco-fault-eco_wide_hold: $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@python3 tests/cases/faults/eco_wide_hold.py constraints/cpr_func.sdc $(ECO_FAULT_DIR)/wide_hold.sdc
	$(call eco-fault-verdict,eco_wide_hold,env MODE=func-wide-hold MODE_SDC=$(abspath $(ECO_FAULT_DIR))/wide_hold.sdc $(ECO_ENV) \
	  $(LAYOUT) $(LAYOUT_FLAGS) eco/eco1_hold.tcl)
