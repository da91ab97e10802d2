source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

# hold behind the trial tree, at the fast corner alone
set ::clock_tree_built 1
load_stage 6_cts {ff}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_hold 6_cts
