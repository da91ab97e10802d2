SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

THREADS ?= 8
SYNTH_EFFORT ?= high

# synthesis
# $(SYNTH_DIR) gets the netlist, its reports, the register record and the stages that guide equivalence.
define synthesize
mkdir -p $(SYNTH_DIR)
TOP=$(TOP) TOP_PARAMETERS="$(TOP_PARAMETERS)" SUBCARRIERS=$(SUBCARRIERS) RTL_FILES="$(RTL_FILES)" SDC_FILE="$(SYNTH_SDC)" \
SDC_READ_DIR=$(SIGNOFF_HOME) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(SYNTH_DIR)) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) \
  $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
@cat $(SYNTH_DIR)/cell_summary.txt
endef

# layout stages
# $(LAYOUT) $(LAYOUT_FLAGS) -log FILE SCRIPT runs one OpenROAD script and exits 1 on its first error.
LAYOUT_FLAGS := -exit -no_init -no_splash -threads $(THREADS)
# The tree builder spends skew on timing unless this bounds it (ps).
CTS_OPTIONS ?= -max_skew 40
# An ECO's hold repair mends only the ends under the margin, without the
# padding of ends that meet it, and moves no placed cell.
HOLD_REPAIR_OPTIONS ?= -hold_missed_only -skip_cell_moves

# hand-off views
# Sourced before each timing model is written (flow/handoff.tcl).
TIMING_MODEL_HOOK := $(CURDIR)/tools/hooks/timing_model.tcl

# simulation
# $(call simulate,FILES,TOP,WORDS) compiles and runs in four states; an $error or a failed assertion exits 1.
SEED ?= 1
simulate = $(SIMULATOR) sim --threads $(THREADS) $(1) --top $(2) --seed $(SEED) $(3)
# $(call simulate-netlist,FILES,TOP,WORDS) runs a gate-level netlist from X with the cell models' specify blocks off
simulate-netlist = $(SIMULATOR) sim --threads $(THREADS) -nospecify $(1) --top $(2) --seed $(SEED) $(3)

# equivalence
# $(call check-equivalence,NETLIST,FOLDER) proves NETLIST equal to the RTL; only a proof passes.
check-equivalence = EQ_NETLIST=$(1) EQ_DIR=$(2) EQ_STAGES=$(SYNTH_DIR)/stages EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_REGISTER_MAP=$(if $(filter $(FLOW_BUILD)/%,$(1)),$(EQ_REGISTER_MAP)) \
  TOP=$(TOP) TOP_PARAMETERS="$(TOP_PARAMETERS)" SUBCARRIERS=$(SUBCARRIERS) RTL_FILES="$(RTL_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  tools/eqcheck/run.sh
EQ_BUDGET_S ?= 1800
