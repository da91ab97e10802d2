# ECO 3, the synchronised reset assertion, in the metal layers alone of the
# routed database of release 1.2 (cpr16_eco3) or release 1.5
# (cpr16_1200_eco3). The committed RTL, model and testbench stay as they are:
# the change is a patch applied after the release's own patches to a copy of
# the sources, and a stage that ties the clear of the synchroniser's second
# stage to the tie net that already holds its set inactive. Each step reruns
# only when the content of its inputs changes.

ECO_START := build/$(ECO_START_CONFIG)/flow
SOURCE_BUILD := $(BUILD)

include eco/source.mk

FLOW_BUILD ?= $(BUILD)/flow
SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
OPENROAD ?= openroad
# the floorplan and tree checks' bad inputs come from the first layout's
# stages, since neither ECO on the way has any of its own
PLACED_DEF ?= build/$(if $(filter cpr16_eco3,$(CONFIG)),cpr16,cpr16_1200_spare)/flow/4_global_place.def
CTS_DEF ?= build/$(if $(filter cpr16_eco3,$(CONFIG)),cpr16,cpr16_1200_spare)/flow/6_cts.def

FLOW_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_CONFIG=$(CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) \
  SUBCARRIERS=$(SUBCARRIERS) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) SDC=$(abspath $(FLOW_SDC))
ECO_ENV = $(FLOW_ENV) START_ODB=$(abspath $(ECO_START))/final.odb

.PHONY: eco-start eco gds handoff picture
eco: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/$(TOP).gds
picture: $(FLOW_BUILD)/reports/layout.png

# the released layout to GDS, as its own configuration builds it
eco-start:
	$(MAKE) --no-print-directory CONFIG=$(ECO_START_CONFIG) gds

# The stage rewires one pin on the released database and routes the two nets
# whose pins changed; hold at FF is then read in each mode.
ECO_INPUTS := $(ECO_START)/final.def $(ECO_START)/final.v eco/eco3.tcl eco/eco3_hold.tcl flow/settings.tcl flow/libs.tcl \
  flow/report.tcl $(FLOW_SDC) $(SDC_FUNC) $(SDC_SHIFT) $(SIGNOFF_HOME)/sdc.tcl $(SRAM_LIB)

$(FLOW_BUILD)/eco3.inputs: eco-start FORCE
	@mkdir -p $(@D)
	@{ $(LAYOUT) -version; echo "THREADS=$(THREADS)"; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco3.inputs
	$(ECO_ENV) $(LAYOUT) $(LAYOUT_FLAGS) -log $(FLOW_BUILD)/eco3.log eco/eco3.tcl > /dev/null || { tail -20 $(FLOW_BUILD)/eco3.log; exit 1; }
	@grep '^eco3:' $(FLOW_BUILD)/eco3.log
	@for mode in func shift; do \
	  MODE=$$mode MODE_SDC=$(CURDIR)/constraints/$(SDC_NAME)_$$mode.sdc $(ECO_ENV) $(LAYOUT) $(LAYOUT_FLAGS) -log $(FLOW_BUILD)/eco3_hold_$$mode.log \
	    eco/eco3_hold.tcl > /dev/null || { tail -5 $(FLOW_BUILD)/eco3_hold_$$mode.log; exit 1; }; \
	  grep '^eco3 hold' $(FLOW_BUILD)/eco3_hold_$$mode.log; \
	done
	cat $(FLOW_BUILD)/reports/eco3.figures $(FLOW_BUILD)/reports/final.figures

# ECO 2's spare flop stands for the freeze register in the proofs of release
# 1.5's netlist, and ECO 2's connection list still names every used spare,
# since ECO 3 touches none
ifeq ($(CONFIG),cpr16_1200_eco3)
EQ_REGISTER_MAP := $(FLOW_BUILD)/eco2_registers.txt
$(FLOW_BUILD)/eco2_registers.txt: $(ECO_START)/eco2_registers.txt
	@mkdir -p $(@D)
	cp $< $@
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco2_registers.txt
SPARE_CONNECTIONS = $(if $(filter final,$(SPARE_STAGE)),$(ECO_START)/eco2_connections.txt)
endif

include flow/views.mk

# the stage's own check, seen to fail on its bad input with its own line
ECO_FAULT_DIR := $(BUILD)/eco_faults
eco3_wide_hold_EXPECT := hold at FF in mode func-wide-hold is -?[0-9.]+ ps, under the 5\.0 ps

.PHONY: eco-faults eco-fault-eco3_wide_hold
eco-faults: eco-fault-eco3_wide_hold

eco-fault-eco3_wide_hold: $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@python3 tests/cases/faults/eco_wide_hold.py $(SDC_FUNC) $(ECO_FAULT_DIR)/wide_hold.sdc
	@if env MODE=func-wide-hold MODE_SDC=$(abspath $(ECO_FAULT_DIR))/wide_hold.sdc $(ECO_ENV) $(LAYOUT) $(LAYOUT_FLAGS) eco/eco3_hold.tcl \
	    > $(ECO_FAULT_DIR)/eco3_wide_hold.log 2>&1; then \
	  echo "MISSED eco3_wide_hold: the check passed"; exit 1; \
	elif grep -qE '$(eco3_wide_hold_EXPECT)' $(ECO_FAULT_DIR)/eco3_wide_hold.log; then \
	  echo "CAUGHT eco3_wide_hold: $$(grep -m1 -oE '$(eco3_wide_hold_EXPECT).*' $(ECO_FAULT_DIR)/eco3_wide_hold.log | cut -c1-160)"; \
	else \
	  echo "MISSED eco3_wide_hold: the check failed without '$(eco3_wide_hold_EXPECT)' (see $(ECO_FAULT_DIR)/eco3_wide_hold.log)"; exit 1; \
	fi
