source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

# hold is read at the fast corner alone, as sign-off reads it
load_stage 5_place {ff}
estimate_parasitics -placement
report_hold 5_place
