# own checks on the layout, each in a fresh OpenROAD session from the project root
OPENROAD ?= openroad
CHECK_DIR ?= $(BUILD)/checks
FLOW_BUILD ?= $(BUILD)/flow
PLACED_DEF ?= $(FLOW_BUILD)/4_global_place.def
CTS_DEF ?= $(FLOW_BUILD)/6_cts.def
FINAL_DEF ?= $(FLOW_BUILD)/final.def
FLOW_SETTINGS ?= flow/settings.tcl
SIGNOFF_DIR ?= build/signoff/$(TOP)

.PHONY: ci check-floorplan clock-tree vt-mix loop-timing check-faults power-sources clock-latency trunk-spacing trunk-spacing-fault check-spares

# the checks of every landing, closing on a count of passed and failed steps
ci:
	@scripts/ci.sh

# $(call run-check,NAME,VARIABLES) keeps the full log and prints the verdicts
define run-check
@mkdir -p $(CHECK_DIR)
@$(2) $(OPENROAD) -no_init -no_splash -exit scripts/$(1).tcl > $(CHECK_DIR)/$(1).log 2>&1; \
  status=$$?; \
  grep -E '^(PASS|FAIL|OPEN|FIGURE) |^$(1)|^Error' $(CHECK_DIR)/$(1).log; \
  exit $$status
endef

check-floorplan:
	$(call run-check,check_floorplan,DEF=$(PLACED_DEF) SETTINGS=$(FLOW_SETTINGS) TOP=$(TOP))

clock-tree:
	$(call run-check,clock_tree,DEF=$(CTS_DEF) SPEF=$(SPEF) SDC=$(SDC_FUNC))

vt-mix:
	$(call run-check,vt_mix,DEF=$(FINAL_DEF))

LOOP_SDC ?= $(SDC_FUNC)

loop-timing:
	$(call run-check,loop_timing,DEF=$(FINAL_DEF) SPEF=$(SPEF) SDC=$(LOOP_SDC) NETLIST=$(LOOP_NETLIST) TOP=$(TOP))

# clock latency from the clk pin on the final layout, each corner in its own session
LATENCY_CORNERS ?= ss ff
LATENCY_SPEF ?= $(FLOW_BUILD)/final.spef

clock-latency:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in $(LATENCY_CORNERS); do \
	  log=$(CHECK_DIR)/clock_latency_$$corner.log; \
	  CORNER=$$corner DEF=$(FINAL_DEF) SPEF=$(LATENCY_SPEF) SDC=$(SDC_FUNC) $(OPENROAD) -no_init -no_splash -exit scripts/clock_latency.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|OPEN|FIGURE) |^clock_latency|^Error' $$log; \
	done; \
	[ $$failed -eq 0 ]

# every own check must fail on its bad input in tests/cases/faults
check-faults:
	@PLACED_DEF=$(PLACED_DEF) CTS_DEF=$(CTS_DEF) CHECK_DIR=$(CHECK_DIR) scripts/check_faults.sh

# bump sites over the block, as [power] sources for sign-off
power-sources:
	$(call run-check,power_sources,DEF=$(FINAL_DEF) SIGNOFF_TOML=$(SIGNOFF_CONFIG))

# setup of the half sums, the configuration bus and the broadcasts along the
# north band, on sign-off's parasitics at SS
.PHONY: class-timing
class-timing:
	$(call run-check,class_timing,DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef SDC=$(SDC_FUNC) TOP=$(TOP))

# sign-off's worst endpoints, each path summed up by what binds it
.PHONY: worst-paths
worst-paths:
	$(call run-check,worst_paths,SDC=$(SDC_FUNC) DEF=$(FINAL_DEF) CORNER=SS KIND=setup COUNT=10 SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef TIMING_TABLE=$(SIGNOFF_DIR)/timing/func/SS/sta.tsv)
	@mv $(CHECK_DIR)/worst_paths.log $(CHECK_DIR)/worst_paths_setup.log
	$(call run-check,worst_paths,SDC=$(SDC_FUNC) DEF=$(FINAL_DEF) CORNER=FF KIND=hold COUNT=5 SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef TIMING_TABLE=$(SIGNOFF_DIR)/timing/func/FF/sta.tsv)
	@mv $(CHECK_DIR)/worst_paths.log $(CHECK_DIR)/worst_paths_hold.log

# spacing of the clock trunk on M6 and M7, measured on the routed layout,
# since the sign-off routing check holds rule nets to the LEF spacing only
TRUNK_GDS ?= $(FLOW_BUILD)/$(TOP).gds
TRUNK_LOG ?= $(CHECK_DIR)/trunk_spacing.log

trunk-spacing:
	@mkdir -p $(dir $(TRUNK_LOG))
	@PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/trunk_spacing.py $(FINAL_DEF) $(TRUNK_GDS) > $(TRUNK_LOG) 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|FIGURE) |^trunk_spacing:' $(TRUNK_LOG); \
	  tail -n 1 $(TRUNK_LOG) | grep -q '^trunk_spacing:' || { tail -n 5 $(TRUNK_LOG); status=1; }; \
	  exit $$status

# the check must fail on a layout with other metal drawn too close to the trunk
TRUNK_FAULT_DIR := $(CHECK_DIR)/faults/trunk_crowded
trunk_crowded_EXPECT := ^FAIL  spacing_M6: .*nearest other metal 0\.040 um

trunk-spacing-fault:
	@mkdir -p $(TRUNK_FAULT_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) tests/cases/faults/trunk_crowded.py $(FINAL_DEF) $(TRUNK_GDS) $(TRUNK_FAULT_DIR)/$(TOP).gds
	@if $(MAKE) --no-print-directory trunk-spacing TRUNK_GDS=$(TRUNK_FAULT_DIR)/$(TOP).gds TRUNK_LOG=$(TRUNK_FAULT_DIR)/check.log > /dev/null 2>&1; then \
	  echo "MISSED trunk_crowded: trunk-spacing passed"; exit 1; \
	elif grep -qE '$(trunk_crowded_EXPECT)' $(TRUNK_FAULT_DIR)/check.log && tail -n 1 $(TRUNK_FAULT_DIR)/check.log | grep -qE '^trunk_spacing: .*, [1-9][0-9]* failed'; then \
	  echo "CAUGHT trunk_crowded: $$(grep -m1 -E '$(trunk_crowded_EXPECT)' $(TRUNK_FAULT_DIR)/check.log)"; \
	else \
	  echo "MISSED trunk_crowded: trunk-spacing failed without '$(trunk_crowded_EXPECT)' (see $(TRUNK_FAULT_DIR))"; exit 1; \
	fi

# spare cells on a stage's database, which keeps dont_touch; the leaf nets
# are judged on the tree and final stages
SPARE_STAGE ?= final
SPARE_ODB ?= $(FLOW_BUILD)/$(SPARE_STAGE).odb
SPARE_LOG ?= $(CHECK_DIR)/check_spares_$(SPARE_STAGE).log
# ECO 2's final layout wires spare cells into the design, and its connection
# list names them, so that the check judges those cells by their listed nets
ifeq ($(CONFIG),cpr16_1200_eco2)
SPARE_CONNECTIONS ?= $(if $(filter final,$(SPARE_STAGE)),$(FLOW_BUILD)/eco2_connections.txt)
endif

check-spares:
	@mkdir -p $(dir $(SPARE_LOG))
	@STAGE=$(SPARE_STAGE) ODB=$(SPARE_ODB) CONNECTIONS=$(SPARE_CONNECTIONS) SETTINGS=$(FLOW_SETTINGS) TOP=$(TOP) $(LAYOUT) $(LAYOUT_FLAGS) scripts/check_spares.tcl > $(SPARE_LOG) 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|SKIP|FIGURE) |^check_spares:|^Error' $(SPARE_LOG); \
	  tail -n 1 $(SPARE_LOG) | grep -q '^check_spares:' || { tail -n 5 $(SPARE_LOG); status=1; }; \
	  exit $$status

# the check must fail on a layout with one group taken out and on one with a
# floating spare input, and with a connection list on one that leaves a used
# spare gate off it
SPARE_FAULTS := spare_group_removed spare_input_floating
# one group short of the plan, whatever the level's array
spare_group_removed_EXPECT := ^FAIL  groups: [0-9]+ groups of spare cells .planned [0-9]+.
# ECO 2 wires the floated NAND into the design, so there its listed net judges it
spare_input_floating_EXPECT := ^FAIL  (gate_inputs: 1 (unused )?gate inputs off|used_pins: .*spare_4_3_NAND2xp5_0/A on ..,)
SPARE_FAULT_DIR := $(CHECK_DIR)/faults/$(SPARE_STAGE)
ifneq ($(SPARE_CONNECTIONS),)
SPARE_FAULTS += spare_used_unlisted
endif
spare_used_unlisted_EXPECT := ^FAIL  gate_outputs: 1 unused gate outputs loaded

.PHONY: spare-faults
spare-faults: $(addprefix spare-fault-,$(SPARE_FAULTS))

spare-fault-%:
	@mkdir -p $(SPARE_FAULT_DIR)/$*
	@ODB=$(SPARE_ODB) BAD_ODB=$(SPARE_FAULT_DIR)/$*/bad.odb $(LAYOUT) $(LAYOUT_FLAGS) tests/cases/faults/$*.tcl > $(SPARE_FAULT_DIR)/$*/edit.log 2>&1 \
	  || { tail -n 5 $(SPARE_FAULT_DIR)/$*/edit.log; echo "MISSED $*: the bad input was not built"; exit 1; }
	@if $(MAKE) --no-print-directory check-spares SPARE_ODB=$(SPARE_FAULT_DIR)/$*/bad.odb SPARE_LOG=$(SPARE_FAULT_DIR)/$*/check.log > /dev/null 2>&1; then \
	  echo "MISSED $*: check-spares passed"; exit 1; \
	elif grep -qE '$($*_EXPECT)' $(SPARE_FAULT_DIR)/$*/check.log && tail -n 1 $(SPARE_FAULT_DIR)/$*/check.log | grep -qE '^check_spares: .*, [1-9][0-9]* failed'; then \
	  echo "CAUGHT $*: $$(grep -m1 -E '$($*_EXPECT)' $(SPARE_FAULT_DIR)/$*/check.log)"; \
	else \
	  echo "MISSED $*: check-spares failed without '$($*_EXPECT)' (see $(SPARE_FAULT_DIR)/$*)"; exit 1; \
	fi

# the layout as it is, with one used gate's spare and connect lines taken off its list
spare-fault-spare_used_unlisted:
	@mkdir -p $(SPARE_FAULT_DIR)/spare_used_unlisted
	@tclsh tests/cases/faults/spare_used_unlisted.tcl $(SPARE_CONNECTIONS) $(SPARE_FAULT_DIR)/spare_used_unlisted/connections.txt \
	  > $(SPARE_FAULT_DIR)/spare_used_unlisted/edit.log 2>&1 \
	  || { tail -n 5 $(SPARE_FAULT_DIR)/spare_used_unlisted/edit.log; echo "MISSED spare_used_unlisted: the bad input was not built"; exit 1; }
	@if $(MAKE) --no-print-directory check-spares SPARE_CONNECTIONS=$(SPARE_FAULT_DIR)/spare_used_unlisted/connections.txt \
	  SPARE_LOG=$(SPARE_FAULT_DIR)/spare_used_unlisted/check.log > /dev/null 2>&1; then \
	  echo "MISSED spare_used_unlisted: check-spares passed"; exit 1; \
	elif grep -qE '$(spare_used_unlisted_EXPECT)' $(SPARE_FAULT_DIR)/spare_used_unlisted/check.log \
	  && tail -n 1 $(SPARE_FAULT_DIR)/spare_used_unlisted/check.log | grep -qE '^check_spares: .*, [1-9][0-9]* failed'; then \
	  echo "CAUGHT spare_used_unlisted: $$(grep -m1 -E '$(spare_used_unlisted_EXPECT)' $(SPARE_FAULT_DIR)/spare_used_unlisted/check.log)"; \
	else \
	  echo "MISSED spare_used_unlisted: check-spares failed without '$(spare_used_unlisted_EXPECT)' (see $(SPARE_FAULT_DIR)/spare_used_unlisted)"; exit 1; \
	fi

# the integration notes' table of spare groups, from the final layout
.PHONY: spare-table
spare-table:
	@python3 scripts/spare_groups.py $(FLOW_BUILD)/final.def doc/spare_groups.rst $(SPARE_CONNECTIONS)

# the reset's assertion on a gate-level netlist in mode func: rst_n reaches no
# register's data, and each register that it clears is sampled by at most one
# register, which it does not clear. The Liberty is the slow corner's that the
# flow reads.
RESET_NETLIST ?= $(FLOW_BUILD)/final.v
RESET_TOP ?= $(TOP)
RESET_HELD ?= scan_mode=0,scan_en=0
RESET_LOG ?= $(CHECK_DIR)/reset_assertion.log
RESET_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(SRAM_LIB)

.PHONY: reset-check reset-check-fault
reset-check:
	@mkdir -p $(dir $(RESET_LOG))
	@python3 scripts/reset_assertion.py $(RESET_NETLIST) $(RESET_TOP) rst_n $(RESET_HELD) $(RESET_LIBERTY) > $(RESET_LOG) 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) |^reset_assertion' $(RESET_LOG); \
	  tail -n 1 $(RESET_LOG) | grep -qE '^reset_assertion: (PASS|FAIL),' || { tail -n 5 $(RESET_LOG); status=1; }; \
	  exit $$status

# The check must fail on release 1.1's synthesized netlist, whose second stage
# is cleared with the first, and on the same netlist with scan_mode left free,
# where the scan bypass passes rst_n to the region registers.
RESET_FAULT_NETLIST ?= build/cpr16/synth/cpr16.v
RESET_FAULT_DIR := $(CHECK_DIR)/faults/reset_assertion
RESET_FAULTS := cleared_second_stage open_scan_bypass
cleared_second_stage_HELD := scan_mode=0,scan_en=0
cleared_second_stage_EXPECT := ^FAIL  cleared u_core\.u_reset\.u_sync\.second_q.* sampled by 39 registers that rst_n does not clear
open_scan_bypass_HELD := scan_en=0
open_scan_bypass_EXPECT := ^FAIL  data_pins: rst_n reaches 5 registers on a data

reset-check-fault: $(addprefix reset-fault-,$(RESET_FAULTS))

reset-fault-%:
	@mkdir -p $(RESET_FAULT_DIR)
	@test -f $(RESET_FAULT_NETLIST) || { echo "MISSED $*: no netlist $(RESET_FAULT_NETLIST) (make synth CONFIG=cpr16)"; exit 1; }
	@if $(MAKE) --no-print-directory reset-check RESET_NETLIST=$(RESET_FAULT_NETLIST) RESET_TOP=cpr16 RESET_HELD=$($*_HELD) \
	    RESET_LOG=$(RESET_FAULT_DIR)/$*.log > /dev/null 2>&1; then \
	  echo "MISSED $*: reset-check passed"; exit 1; \
	elif grep -qE '$($*_EXPECT)' $(RESET_FAULT_DIR)/$*.log && tail -n 1 $(RESET_FAULT_DIR)/$*.log | grep -q '^reset_assertion: FAIL,'; then \
	  echo "CAUGHT $*: $$(grep -m1 -E '$($*_EXPECT)' $(RESET_FAULT_DIR)/$*.log | cut -c1-160)"; \
	else \
	  echo "MISSED $*: reset-check failed without '$($*_EXPECT)' (see $(RESET_FAULT_DIR))"; exit 1; \
	fi
