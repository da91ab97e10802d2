source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
load_stage 7_global_route {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/8_route.figures

detailed_route -output_drc $report_dir/8_route_drc.rpt -verbose 1

# antennas left by the router's own repair get diodes and a second pass
set antennas [check_antennas -report_file $report_dir/8_route_antenna.rpt]
figure 8_route antenna_nets_first $antennas
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $report_dir/8_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $report_dir/8_route_antenna.rpt]
}
figure 8_route antenna_nets $antennas

# the router's checker runs again on the final wires, and its report is counted
file delete $report_dir/8_route_drc.rpt
detailed_route -check_only -output_drc $report_dir/8_route_drc.rpt
if {![file exists $report_dir/8_route_drc.rpt]} {
  error "the router's checker wrote no report"
}
set file [open $report_dir/8_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
figure 8_route drc_violations $violations
save_stage 8_route
if {$violations > 0 || $antennas > 0} {
  error "the route ends with $violations rule violations and $antennas antenna nets"
}
