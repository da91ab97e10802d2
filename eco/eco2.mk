# ECO 2 on the routed database of release 1.4, in the metal layers alone. The
# committed RTL, model and testbench stay as they are: the change is a second
# patch applied after ECO 1's to a copy of the sources, synthesized with
# release 1.3's settings to show the logic to add, and a stage that wires
# that logic from the spare cells of the released database. Each step reruns
# only when the content of its inputs changes.

ECO_START := build/$(ECO_START_CONFIG)/flow
SOURCE_BUILD := $(BUILD)

include eco/source.mk

FLOW_BUILD ?= $(BUILD)/flow
SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
OPENROAD ?= openroad
FLOW_COMMON = flow/settings.tcl flow/libs.tcl
# the floorplan and tree checks' bad inputs come from the start's stages,
# since the change has none of its own
PLACED_DEF ?= $(ECO_START)/4_global_place.def
CTS_DEF ?= $(ECO_START)/6_cts.def

FLOW_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_CONFIG=$(CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) \
  SUBCARRIERS=$(SUBCARRIERS) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) SDC=$(abspath $(FLOW_SDC))
ECO_ENV = $(FLOW_ENV) START_ODB=$(abspath $(ECO_START))/final.odb EDIT=$(abspath $(FLOW_BUILD))/eco2_edit.txt

.PHONY: eco-start eco gds handoff picture
eco: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/$(TOP).gds
picture: $(FLOW_BUILD)/reports/layout.png

# release 1.4 to GDS, as its own configuration builds it
eco-start:
	$(MAKE) --no-print-directory CONFIG=$(ECO_START_CONFIG) gds

# The edit is worked out from release 1.4's netlist, its placement and the
# resynthesized patched netlist, checked against the latter, and made on the
# released database; hold at FF is then read in each mode, and the
# connection list is written from the start and final layouts.
ECO_INPUTS := $(ECO_START)/final.def $(ECO_START)/final.v $(SYNTH_DIR)/$(TOP).v eco/freeze_edit.py eco/patch_netlist.py \
  eco/eco2.tcl eco/eco2_hold.tcl eco/connections.py flow/settings.tcl flow/libs.tcl flow/report.tcl $(FLOW_SDC) \
  $(SDC_FUNC) $(SDC_SHIFT) $(SIGNOFF_HOME)/sdc.tcl $(SRAM_LIB)

$(FLOW_BUILD)/eco2.inputs: $(SYNTH_DIR)/$(TOP).v eco-start FORCE
	@mkdir -p $(@D)
	@{ $(LAYOUT) -version; echo "THREADS=$(THREADS)"; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call freeze-edit,START,FOLDER) maps the change from START.v and START.def
# into FOLDER/eco2_edit.txt and checks the edit against the new netlist
define freeze-edit
@mkdir -p $(2)
PLATFORM_DIR=$(PLATFORM_DIR) python3 eco/freeze_edit.py $(1).v $(1).def $(SYNTH_DIR)/$(TOP).v \
  $(PLATFORM_DIR)/lib/NLDM flow/settings.tcl $(2)/eco2_edit.txt $(2)/eco2_edit.rpt \
  > $(2)/eco2_edit.log 2>&1 || { tail -5 $(2)/eco2_edit.log; exit 1; }
@grep '^edit:' $(2)/eco2_edit.log
python3 eco/freeze_edit.py --check $(1).v $(SYNTH_DIR)/$(TOP).v $(PLATFORM_DIR)/lib/NLDM $(2)/eco2_edit.txt \
  > $(2)/eco2_edit_check.log 2>&1 || { tail -5 $(2)/eco2_edit_check.log; exit 1; }
@tail -1 $(2)/eco2_edit_check.log
endef

# The mapping and its check alone, on another start: CI has no routed
# database, so it maps the change on release 1.4's placed one.
EDIT_START ?= $(ECO_START)/4_global_place
EDIT_DIR ?= $(BUILD)/edit
.PHONY: eco-edit
eco-edit: $(SYNTH_DIR)/$(TOP).v
	$(call freeze-edit,$(EDIT_START),$(EDIT_DIR))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco2.inputs
	$(call freeze-edit,$(ECO_START)/final,$(FLOW_BUILD))
	$(ECO_ENV) $(LAYOUT) $(LAYOUT_FLAGS) -log $(FLOW_BUILD)/eco2.log eco/eco2.tcl > /dev/null || { tail -20 $(FLOW_BUILD)/eco2.log; exit 1; }
	@for mode in func shift; do \
	  MODE=$$mode MODE_SDC=$(CURDIR)/constraints/$(SDC_NAME)_$$mode.sdc $(ECO_ENV) $(LAYOUT) $(LAYOUT_FLAGS) -log $(FLOW_BUILD)/eco2_hold_$$mode.log \
	    eco/eco2_hold.tcl > /dev/null || { tail -5 $(FLOW_BUILD)/eco2_hold_$$mode.log; exit 1; }; \
	  grep '^eco2 hold' $(FLOW_BUILD)/eco2_hold_$$mode.log; \
	done
	python3 eco/connections.py $(ECO_START)/final.def $(FLOW_BUILD)/final.def $(FLOW_BUILD)/eco2_edit.txt $(FLOW_BUILD)/eco2_edit.rpt \
	  $(FLOW_BUILD)/eco2_connections.txt
	awk '$$1 == "spare" && $$4 == "register" { print $$2, $$5 }' $(FLOW_BUILD)/eco2_edit.txt > $(FLOW_BUILD)/eco2_registers.txt
	@test -s $(FLOW_BUILD)/eco2_registers.txt
	cat $(FLOW_BUILD)/reports/eco2.figures $(FLOW_BUILD)/reports/final.figures

# the spare flop stands for the new register in the proofs of the final netlist
EQ_REGISTER_MAP := $(FLOW_BUILD)/eco2_registers.txt

include flow/views.mk

# the change's own checks, each seen to fail on its bad input with its own line
ECO_FAULT_DIR := $(BUILD)/eco_faults
eco2_swapped_decode_EXPECT := ^edit check: the edited netlist differs from the new one at [1-9]
eco2_short_reach_EXPECT := ^the mapping leaves a standard cell [0-9.]+ um from the nearest complete group, beyond 20\.0 um
eco2_wide_hold_EXPECT := hold at FF in mode func-wide-hold is -?[0-9.]+ ps, under the 5\.0 ps

.PHONY: eco-faults eco-fault-eco2_swapped_decode eco-fault-eco2_short_reach eco-fault-eco2_wide_hold
eco-faults: eco-fault-eco2_swapped_decode eco-fault-eco2_short_reach eco-fault-eco2_wide_hold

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

eco-fault-eco2_swapped_decode: $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@python3 tests/cases/faults/eco2_swapped_decode.py $(FLOW_BUILD)/eco2_edit.txt $(ECO_FAULT_DIR)/swapped_edit.txt
	$(call eco-fault-verdict,eco2_swapped_decode,python3 eco/freeze_edit.py --check $(ECO_START)/final.v $(SYNTH_DIR)/$(TOP).v \
	  $(PLATFORM_DIR)/lib/NLDM $(ECO_FAULT_DIR)/swapped_edit.txt)

eco-fault-eco2_short_reach: $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@python3 tests/cases/faults/eco2_short_reach.py flow/settings.tcl $(ECO_FAULT_DIR)/short_reach_settings.tcl
	$(call eco-fault-verdict,eco2_short_reach,env PLATFORM_DIR=$(PLATFORM_DIR) python3 eco/freeze_edit.py $(ECO_START)/final.v \
	  $(ECO_START)/final.def $(SYNTH_DIR)/$(TOP).v $(PLATFORM_DIR)/lib/NLDM $(ECO_FAULT_DIR)/short_reach_settings.tcl \
	  $(ECO_FAULT_DIR)/short_reach_edit.txt $(ECO_FAULT_DIR)/short_reach_edit.rpt)

eco-fault-eco2_wide_hold: $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@python3 tests/cases/faults/eco_wide_hold.py $(SDC_FUNC) $(ECO_FAULT_DIR)/wide_hold.sdc
	$(call eco-fault-verdict,eco2_wide_hold,env MODE=func-wide-hold MODE_SDC=$(abspath $(ECO_FAULT_DIR))/wide_hold.sdc $(ECO_ENV) \
	  $(LAYOUT) $(LAYOUT_FLAGS) eco/eco2_hold.tcl)
