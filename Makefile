TOP := cpr
SUBCARRIERS ?= 12

BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from design.json)
endif
SDC_FUNC := constraints/cpr_func.sdc

SYNTH_DIR ?= $(BUILD)/synth
FLOW_BUILD ?= $(BUILD)/flow
EQ_DIR ?= $(BUILD)/eqcheck

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth eqcheck clean FORCE

all: synth

# synthesis
# The parameter file changes only with SUBCARRIERS or the effort, so a new value rebuilds the netlist.
SYNTH_PARAMETERS = SUBCARRIERS=$(SUBCARRIERS) SYNTH_EFFORT=$(SYNTH_EFFORT)

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_PARAMETERS)" | cmp -s - $@ || echo "$(SYNTH_PARAMETERS)" > $@

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SYNTH_DIR)/parameters
	$(synthesize)

# layout
include flow/flow.mk

# equivalence
# CI proves the last netlist of the flow through global placement, passed as NETLIST.
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

eqcheck: $(SYNTH_DIR)/$(TOP).v
	$(call check-equivalence,$(NETLIST),$(EQ_DIR))

# own checks of the layout
include scripts/checks.mk

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) $(EQ_DIR)

FORCE:
