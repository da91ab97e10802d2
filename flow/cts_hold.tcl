source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

# Hold behind the trial tree, then a trial repair of setup and hold that
# counts the buffers the SRAM inputs and the scan chains ask for in the channels.
set ::clock_tree_built 1
load_stage 6_cts {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
file delete $report_dir/6_cts_hold.figures
estimate_parasitics -placement
report_hold 6_cts

repair_timing -setup
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold
detailed_placement
check_placement
estimate_parasitics -placement
figure 6_cts_hold hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
report_hold 6_cts_hold
report_setup 6_cts_hold
report_cells 6_cts_hold
save_stage 6_cts_hold
