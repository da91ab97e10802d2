# configurations of the block: cpr (release 1.0, twelve subcarriers), cpr16
# (sixteen subcarriers, release 1.1), cpr16_eco1 (release 1.2, cpr16 with
# ECO 1 on the routed database of release 1.1), cpr16_1200 (release 1.2's
# function implemented again at 833 ps, release 1.3), cpr16_1200_spare
# (release 1.3 laid out again with spare cells, release 1.4) and
# cpr16_1200_eco2 (release 1.4 with ECO 2 in the metal layers, release 1.5)
# and cpr20 (release 1.5's function at twenty subcarriers and 889 ps), each
# with its own top, limits, constraints and build folder
CONFIG ?= cpr
LIMITS_NAME := $(CONFIG)
SDC_NAME := cpr
BENCH_PERIOD_NS := 0.889
ifeq ($(CONFIG),cpr)
TOP := cpr
SUBCARRIERS := 12
TOP_PARAMETERS := SUBCARRIERS=12
DESIGN := design.json
BUILD := build
INSTANCE_PREFIX :=
else ifeq ($(CONFIG),cpr16)
TOP := cpr16
SUBCARRIERS := 16
TOP_PARAMETERS :=
DESIGN := designs/cpr16.json
BUILD := build/cpr16
INSTANCE_PREFIX := u_core.
else ifeq ($(CONFIG),cpr16_eco1)
TOP := cpr16
SUBCARRIERS := 16
TOP_PARAMETERS :=
DESIGN := designs/cpr16_eco1.json
BUILD := build/cpr16_eco1
INSTANCE_PREFIX := u_core.
ECO_START_CONFIG := cpr16
LIMITS_NAME := cpr16
else ifeq ($(CONFIG),cpr16_1200)
TOP := cpr16
SUBCARRIERS := 16
TOP_PARAMETERS :=
DESIGN := designs/cpr16_1200.json
BUILD := build/cpr16_1200
INSTANCE_PREFIX := u_core.
PATCHED_SOURCE := yes
SDC_NAME := cpr_1200
SYNTH_SDC := constraints/cpr_func.sdc constraints/cpr_1200_synth.sdc
BENCH_PERIOD_NS := 0.833
else ifeq ($(CONFIG),cpr16_1200_spare)
# release 1.3's sources and netlist, laid out again with spare cells
TOP := cpr16
SUBCARRIERS := 16
TOP_PARAMETERS :=
DESIGN := designs/cpr16_1200.json
BUILD := build/cpr16_1200_spare
SOURCE_BUILD := build/cpr16_1200
SYNTH_DIR := build/cpr16_1200/synth
INSTANCE_PREFIX := u_core.
PATCHED_SOURCE := yes
SDC_NAME := cpr_1200
SYNTH_SDC := constraints/cpr_func.sdc constraints/cpr_1200_synth.sdc
BENCH_PERIOD_NS := 0.833
LIMITS_NAME := cpr16_1200
SPARES := yes
else ifeq ($(CONFIG),cpr16_1200_eco2)
# ECO 2 in the metal layers alone, on release 1.4's routed database with its spare cells
TOP := cpr16
SUBCARRIERS := 16
TOP_PARAMETERS :=
DESIGN := designs/cpr16_1200_eco2.json
BUILD := build/cpr16_1200_eco2
INSTANCE_PREFIX := u_core.
ECO_START_CONFIG := cpr16_1200_spare
ECO_PATCHES := eco/freq_limit_seen.patch eco/loop_freeze.patch
SDC_NAME := cpr_1200
SYNTH_SDC := constraints/cpr_func.sdc constraints/cpr_1200_synth.sdc
BENCH_PERIOD_NS := 0.833
LIMITS_NAME := cpr16_1200
SPARES := yes
else ifeq ($(CONFIG),cpr16_eco3)
# ECO 3, the synchronised reset assertion, in the metal layers of release 1.2
TOP := cpr16
SUBCARRIERS := 16
TOP_PARAMETERS :=
DESIGN := designs/cpr16_eco3.json
BUILD := build/cpr16_eco3
INSTANCE_PREFIX := u_core.
ECO_START_CONFIG := cpr16_eco1
ECO_PATCHES := eco/freq_limit_seen.patch eco/reset_assert.patch
RESET_SYNCHRONISED := yes
SDC_NAME := cpr_sync
SYNTH_SDC := constraints/cpr_func.sdc
LIMITS_NAME := cpr16
else ifeq ($(CONFIG),cpr16_1200_eco3)
# ECO 3 in the metal layers of release 1.5
TOP := cpr16
SUBCARRIERS := 16
TOP_PARAMETERS :=
DESIGN := designs/cpr16_1200_eco3.json
BUILD := build/cpr16_1200_eco3
INSTANCE_PREFIX := u_core.
ECO_START_CONFIG := cpr16_1200_eco2
ECO_PATCHES := eco/freq_limit_seen.patch eco/loop_freeze.patch eco/reset_assert.patch
RESET_SYNCHRONISED := yes
SDC_NAME := cpr_1200_sync
SYNTH_SDC := constraints/cpr_func.sdc constraints/cpr_1200_synth.sdc
BENCH_PERIOD_NS := 0.833
LIMITS_NAME := cpr16_1200
SPARES := yes
else ifeq ($(CONFIG),cpr20)
# release 1.5's function at twenty subcarriers and 889 ps with the synchronised
# reset assertion, laid out with spare cells
TOP := cpr20
SUBCARRIERS := 20
TOP_PARAMETERS :=
DESIGN := designs/cpr20.json
BUILD := build/cpr20
INSTANCE_PREFIX := u_core.
PATCHED_SOURCE := yes
ECO_PATCHES := eco/freq_limit_seen.patch eco/loop_freeze.patch eco/reset_assert.patch
RESET_SYNCHRONISED := yes
SDC_NAME := cpr_sync
SYNTH_SDC := constraints/cpr_func.sdc
SPARES := yes
else
$(error CONFIG is cpr, cpr16, cpr16_eco1, cpr16_1200, cpr16_1200_spare, cpr16_1200_eco2, cpr16_eco3, cpr16_1200_eco3 or cpr20, not $(CONFIG))
endif
LIMITS := signoff/$(LIMITS_NAME).limits.toml
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SIGNOFF_DIR := build/signoff/$(CONFIG)
# the bad inputs in tests/cases/faults name instances with this prefix
export INSTANCE_PREFIX

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from $(DESIGN))
endif
# constraints by mode, and the flow's copy with scan_en free
SDC_FUNC := constraints/$(SDC_NAME)_func.sdc
SDC_SHIFT := constraints/$(SDC_NAME)_shift.sdc
FLOW_SDC := constraints/$(SDC_NAME)_flow.sdc
# synthesis reads the functional constraints, unless the configuration names its own
SYNTH_SDC ?= $(SDC_FUNC)

SYNTH_DIR ?= $(BUILD)/synth
FLOW_BUILD ?= $(BUILD)/flow
EQ_DIR ?= $(BUILD)/equivalence

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth equivalence clean FORCE

all: synth

# synthesis
# The parameter file changes only with SUBCARRIERS, the effort or a goal, so a new value rebuilds the netlist.
SYNTH_PARAMETERS = SUBCARRIERS=$(SUBCARRIERS) SYNTH_EFFORT=$(SYNTH_EFFORT)$(if $(SYNTH_GOAL), SYNTH_GOAL=$(SYNTH_GOAL))

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_PARAMETERS)" | cmp -s - $@ || echo "$(SYNTH_PARAMETERS)" > $@

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_DIR)/parameters
	$(synthesize)

# layout: the flow from the netlist, or an ECO on a released database
ifeq ($(ECO_START_CONFIG),)
include flow/flow.mk
ifneq ($(PATCHED_SOURCE),)
include eco/source.mk
endif
else ifeq ($(CONFIG),cpr16_1200_eco2)
include eco/eco2.mk
else ifneq ($(filter cpr16_eco3 cpr16_1200_eco3,$(CONFIG)),)
include eco/eco3.mk
else
include eco/eco.mk
endif

# equivalence
# CI proves the last netlist of the flow through global placement, passed as NETLIST.
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

equivalence: $(SYNTH_DIR)/$(TOP).v
	$(call check-equivalence,$(NETLIST),$(EQ_DIR))

# own checks of the layout
include scripts/checks.mk

# scan shift through every chain of a stitched netlist
# Each chain is traced in the netlist first, and the testbench then measures it
# against that trace. A fault target passes only when the check catches its bad input.
.PHONY: scan-shift scan-shift-fault four-state four-state-fault

SCAN_NETLIST ?= $(FLOW_BUILD)/4_global_place.v
SCAN_DIR ?= $(BUILD)/scan

define scan-shift
@mkdir -p $(2)
@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py $(1) $(2) > $(2)/trace.log 2>&1; trace=$$?; \
  grep -E '^trace' $(2)/trace.log; \
  start=$$(date +%s); \
  $(call simulate-netlist,-f $(2)/cells.f model/fakeregfile_128x64.sv $(1) tb/cpr_scan_tb.sv,cpr_scan_tb,-D CPR_TOP=$(TOP) -G SUBCARRIERS=$(SUBCARRIERS) -f $(2)/chains.args) \
    > $(2)/shift.log 2>&1; shift=$$?; \
  grep -E '^(chain|SCAN)' $(2)/shift.log; \
  echo "shift simulation: exit $$shift, $$(( $$(date +%s) - start )) s, log $(2)/shift.log"; \
  [ $$trace -eq 0 ] && [ $$shift -eq 0 ] && [ "$$(tail -n 1 $(2)/shift.log)" = "SCAN PASS" ]
endef

scan-shift:
	$(call scan-shift,$(SCAN_NETLIST),$(SCAN_DIR))

# every fault must fail the check with its own line
SCAN_FAULTS := cut_scan_link gate_off_in_shift
cut_scan_link_EXPECT := ^chain 3: .*FAIL, scan_out is x after the flush
# The gate's functional enable is known after reset in cpr and unknown in cpr16,
# so the register's bits are lost as wrong bits or as an unknown output.
gate_off_in_shift_EXPECT := ^chain [0-9]: .* [1-9][0-9]* of [0-9]+ bits wrong, FAIL, (pattern bits lost|length differs|scan_out is x after the flush)

scan-shift-fault: $(addprefix scan-fault-,$(SCAN_FAULTS))

scan-fault-%:
	@mkdir -p $(SCAN_DIR)/$*
	@python3 tests/cases/faults/$*.py $(SCAN_NETLIST) $(SCAN_DIR)/$*/$(TOP).v
	@if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/$*/$(TOP).v SCAN_DIR=$(SCAN_DIR)/$*; then \
	  echo "MISSED $*: scan-shift passed"; exit 1; \
	elif grep -qE '$($*_EXPECT)' $(SCAN_DIR)/$*/shift.log && [ "$$(tail -n 1 $(SCAN_DIR)/$*/shift.log)" = "SCAN FAIL" ]; then \
	  echo "CAUGHT $*: $$(grep -m1 -E '$($*_EXPECT)' $(SCAN_DIR)/$*/shift.log)"; \
	else \
	  echo "MISSED $*: scan-shift failed without '$($*_EXPECT)' (see $(SCAN_DIR)/$*)"; exit 1; \
	fi

# short four-state runs of the top testbench, passing only on BENCH PASS
FOUR_STATE_TESTS := reset short_reset
FOUR_STATE_DIR ?= $(SCAN_DIR)/four-state
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"-D {name}={value}" for name, value in json.load(open("$(DESIGN)"))["bench"].get("defines", {}).items()))')

define four-state
@mkdir -p $(2)
@failed=0; \
for test in $(FOUR_STATE_TESTS); do \
  start=$$(date +%s); \
  $(call simulate,$(BENCH_DEFINES) $(1) $(BENCH_FILES),cpr_tb,--timescale 1ns/1ps +test=$$test +seed=1 +period_ns=$(BENCH_PERIOD_NS)) > $(2)/$$test.log 2>&1; \
  status=$$?; \
  last=$$(tail -n 1 $(2)/$$test.log); \
  grep -m 3 -E '^(MISMATCH|CHECK FAIL)' $(2)/$$test.log; \
  echo "$$test: exit $$status, $$(( $$(date +%s) - start )) s, last line '$$last'"; \
  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
done; \
if [ $$failed -eq 0 ]; then echo "FOUR-STATE PASS"; else echo "FOUR-STATE FAIL"; exit 1; fi
endef

four-state:
	$(call four-state,$(RTL_FILES),$(FOUR_STATE_DIR))

four-state-fault:
	@python3 tests/cases/faults/unreset_answer_fill.py $(SCAN_DIR)/unreset_answer_fill $(RTL_FILES)
	@if $(MAKE) --no-print-directory four-state RTL_FILES="$(addprefix $(SCAN_DIR)/unreset_answer_fill/,$(RTL_FILES))" \
	    FOUR_STATE_DIR=$(SCAN_DIR)/unreset_answer_fill/logs; then \
	  echo "MISSED unreset_answer_fill: four-state passed"; exit 1; \
	elif grep -qE 'cfg_out_valid expected 0 seen [xX]' $(SCAN_DIR)/unreset_answer_fill/logs/reset.log; then \
	  echo "CAUGHT unreset_answer_fill: $$(grep -m1 'cfg_out_valid' $(SCAN_DIR)/unreset_answer_fill/logs/reset.log)"; \
	else \
	  echo "MISSED unreset_answer_fill: four-state failed without an unknown cfg_out_valid (see $(SCAN_DIR)/unreset_answer_fill/logs)"; exit 1; \
	fi

# hand-off views read alone, as an integrator reads them
# The flat block and the timing model are timed against the specified budgets
# at SS and FF, and the abstract is compared with the layout. In shift mode the
# registers behind the clock gates are timed in a stand-in session with scan_en
# free. A fault target passes only when the check catches its bad copy of the views.
.PHONY: handoff-check handoff-check-fault

STA ?= sta
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_CHECK_JOBS ?= 2

define handoff-check
@mkdir -p $(2)
@start=$$(date +%s); \
  PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/handoff_check.py --handoff $(1) --def $(FLOW_BUILD)/final.def \
    --limits $(LIMITS) --top $(TOP) --work $(2) --sta $(STA) --jobs $(HANDOFF_CHECK_JOBS) > $(2)/check.log 2>&1; \
  status=$$?; \
  grep -E '^(PASS|FAIL|OPEN|FIGURE|HANDOFF) ' $(2)/check.log; \
  echo "hand-off check: exit $$status, $$(( $$(date +%s) - start )) s, log $(2)/check.log"; \
  [ $$status -eq 0 ] && tail -n 1 $(2)/check.log | grep -qE '^HANDOFF (PASS|OPEN):'
endef

handoff-check: handoff
	$(call handoff-check,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

HANDOFF_FAULTS := wrong_corner moved_pin sourced_sdc short_shift_clock wide_shift_hold floating_gated_clock free_shift_outputs
wrong_corner_EXPECT := ^FAIL  lane_setup_ff: model
moved_pin_EXPECT := ^FAIL  lef_pin: lane_data\[100\] shapes differ
sourced_sdc_EXPECT := ^FAIL  sdc_func: .*starts with .source
short_shift_clock_EXPECT := ^FAIL  gated_shift_ss: stand-in .*with negative setup slack
wide_shift_hold_EXPECT := ^FAIL  gated_shift_ss: stand-in .*with negative hold slack
floating_gated_clock_EXPECT := ^FAIL  gated_shift_ss: stand-in .*not constrained for setup
free_shift_outputs_EXPECT := ^FAIL  endpoints_shift_ss: [0-9]+ unconstrained endpoints .cfg_in_ready

handoff-check-fault: $(addprefix handoff-fault-,$(HANDOFF_FAULTS))

handoff-fault-%: handoff
	@TOP=$(TOP) python3 tests/cases/faults/handoff_$*.py $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)/$*/views
	@if $(MAKE) --no-print-directory HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/$* handoff-check-views \
	    HANDOFF_CHECKED=$(HANDOFF_CHECK_DIR)/$*/views > /dev/null 2>&1; then \
	  echo "MISSED $*: handoff-check passed"; exit 1; \
	elif grep -qE '$($*_EXPECT)' $(HANDOFF_CHECK_DIR)/$*/check.log && tail -n 1 $(HANDOFF_CHECK_DIR)/$*/check.log | grep -q '^HANDOFF FAIL'; then \
	  echo "CAUGHT $*: $$(grep -m1 -E '$($*_EXPECT)' $(HANDOFF_CHECK_DIR)/$*/check.log)"; \
	else \
	  echo "MISSED $*: handoff-check failed without '$($*_EXPECT)' (see $(HANDOFF_CHECK_DIR)/$*)"; exit 1; \
	fi

# the check alone, on views that are already written
.PHONY: handoff-check-views
HANDOFF_CHECKED ?= $(HANDOFF_DIR)
handoff-check-views:
	$(call handoff-check,$(HANDOFF_CHECKED),$(HANDOFF_CHECK_DIR))

# the whole level from the committed files: layout to GDS, hand-off views, the
# sign-off command and the own checks, each run whatever failed before it
# SIGNOFF_RUN_FLAGS passes options to the sign-off command's whole run, for
# example --record to write its figures into runs/signoff.csv. A release run
# compares its figures with that record, so it is a run of its own, after it
# (make release).
.PHONY: signoff own-checks
SIGNOFF_RUN_FLAGS ?=
OWN_CHECK_STEPS := "$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_BUILD)/final.v SCAN_DIR=$(BUILD)/scan/final" \
  "$(MAKE) --no-print-directory four-state" \
  "$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(FLOW_BUILD)/final.def" \
  "$(MAKE) --no-print-directory clock-tree CTS_DEF=$(FLOW_BUILD)/final.def SPEF=$(FLOW_BUILD)/final.spef" \
  "$(MAKE) --no-print-directory trunk-spacing" \
  "$(MAKE) --no-print-directory vt-mix" \
  "$(MAKE) --no-print-directory loop-timing" \
  "$(MAKE) --no-print-directory handoff-check" \
  "$(MAKE) --no-print-directory clock-latency" \
  "$(MAKE) --no-print-directory worst-paths"
# an ECO's netlist is also proved equal to the patched RTL
ifneq ($(ECO_START_CONFIG),)
OWN_CHECK_STEPS += "$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_BUILD)/final.v EQ_DIR=$(BUILD)/equivalence-final"
endif
# spare cells on the tree and final layouts, where their flops hang on leaf
# nets; a change in the metal layers has only the final layout of its own
ifneq ($(SPARES),)
ifeq ($(ECO_START_CONFIG),)
OWN_CHECK_STEPS += "$(MAKE) --no-print-directory check-spares SPARE_STAGE=6_cts"
endif
OWN_CHECK_STEPS += "$(MAKE) --no-print-directory check-spares SPARE_STAGE=final"
endif
# the reset's assertion, where the synchroniser's second stage has no clear
ifneq ($(RESET_SYNCHRONISED),)
OWN_CHECK_STEPS += "$(MAKE) --no-print-directory reset-check"
endif
SIGNOFF_STEPS := "signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS)" $(OWN_CHECK_STEPS) \
  "signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_corner=SS --out $(BUILD)/signoff-power-SS" \
  "signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_corner=FF --out $(BUILD)/signoff-power-FF"

# $(call run-steps,STEPS,WHAT) runs each step and counts the failed ones
define run-steps
@failed=0; \
for step in $(1); do \
  echo "=== $$step"; \
  sh -c "$$step" || { failed=$$((failed + 1)); echo "FAILED: $$step"; }; \
done; \
echo "$(2) steps failed: $$failed"; \
[ $$failed -eq 0 ]
endef

signoff: gds handoff
	$(call run-steps,$(SIGNOFF_STEPS),sign-off)

# the own checks alone, after a sign-off run on the same layout (worst-paths reads its reports)
own-checks: gds handoff
	$(call run-steps,$(OWN_CHECK_STEPS),sign-off)

# every own check's bad inputs on the final layout, netlist and views of the
# configuration, each seen to fail its check with its own line
.PHONY: faults
FAULT_STEPS := "$(MAKE) --no-print-directory check-faults" \
  "$(MAKE) --no-print-directory scan-shift-fault SCAN_NETLIST=$(FLOW_BUILD)/final.v SCAN_DIR=$(BUILD)/scan/final" \
  "$(MAKE) --no-print-directory four-state-fault" \
  "$(MAKE) --no-print-directory handoff-check-fault" \
  "$(MAKE) --no-print-directory trunk-spacing-fault"

# an ECO's own checks too
ifneq ($(ECO_START_CONFIG),)
FAULT_STEPS += "$(MAKE) --no-print-directory eco-faults"
endif
ifneq ($(SPARES),)
FAULT_STEPS += "$(MAKE) --no-print-directory spare-faults SPARE_STAGE=final"
endif
ifneq ($(RESET_SYNCHRONISED),)
FAULT_STEPS += "$(MAKE) --no-print-directory reset-check-fault"
endif

faults: gds handoff
	$(call run-steps,$(FAULT_STEPS),bad-input)

# the release run of the sign-off command on the layout that make signoff left
.PHONY: release
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff-release

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) $(EQ_DIR) $(BUILD)/handoff

FORCE:
