source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
load_stage 6_cts {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/7_global_route.figures $report_dir/7_global_route_first.figures

# A share of each layer stays free for the detailed router. M6 and M7 reach
# no pins, so they keep less, which also clears the one M6 edge that the
# timing-driven route overfilled with 0.25 and 0.15 kept there.
set_global_routing_layer_adjustment $pin_layers $pin_layer_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment

proc route_overflow {stage log} {
  if {![regexp {Final congestion report.*\nTotal +\d+ +\d+ +[\d.]+% +(\d+) / +(\d+) / +(\d+)} $log -> horizontal vertical overflow]} {
    error "no congestion total in the global route"
  }
  set file [open $::report_dir/${stage}_route.log w]
  puts $file $log
  close $file
  figure $stage overflow $overflow
  return $overflow
}

with_output_to_variable route_log {
  global_route -verbose -allow_congestion -congestion_report_file $report_dir/7_global_route_congestion.rpt
}
set overflow [route_overflow 7_global_route_first $route_log]
estimate_parasitics -global_routing
report_setup 7_global_route_first
report_hold 7_global_route_first

# repair on the routed wires, with the moved cells routed again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
with_output_to_variable route_log {
  global_route -end_incremental -verbose -congestion_report_file $report_dir/7_global_route_congestion.rpt
}
set overflow [route_overflow 7_global_route $route_log]
if {$overflow > 0} {
  save_stage 7_global_route_overflow
  error "global route ends with $overflow overflow, saved as 7_global_route_overflow"
}

estimate_parasitics -global_routing
report_setup 7_global_route
report_hold 7_global_route
report_cells 7_global_route
report_clock_tree 7_global_route

# detailed routing starts only on a route that nearly meets setup
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst < $route_start_slack} {
  save_stage 7_global_route_late
  error [format "worst setup slack %.1f ps on the global route is under %.1f ps, saved as 7_global_route_late" $worst $route_start_slack]
}
save_stage 7_global_route
