# GDS, picture and hand-off views of a final layout, for the flow and for an
# ECO made in the metal layers alone

# $(call flow-inputs,FILES,WORDS) writes the layout tool's version, WORDS and the checksums of FILES
define flow-inputs
@mkdir -p $(@D)
@{ $(LAYOUT) -version; echo "$(2)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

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

$(FLOW_BUILD)/picture.inputs: $(FLOW_BUILD)/final.odb FORCE
	$(call flow-inputs,$(FLOW_BUILD)/final.def $(FLOW_COMMON) flow/picture.tcl)
$(FLOW_BUILD)/reports/layout.png: $(FLOW_BUILD)/picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE=$(abspath $@) $(FLOW_ENV) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
