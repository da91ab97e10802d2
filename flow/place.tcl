source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage 4_global_place {ss}
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/5_place.figures

# each port drives or is driven by a buffer of its own beside its pin
buffer_ports
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_setup 5_place
report_cells 5_place
# the scan enable reaches every scan flop, so it must not stay one net
set widest [report_port_tree 5_place scan_en]
if {$widest > 64} {
  error "scan_en drives $widest loads from one net"
}
save_stage 5_place

# Congestion comes from a trial global route that the stage does not keep.
# The ideal clock net is left out, because the tree will replace it.
suppress_message GRT 41
with_output_to_variable route_log {
  global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $report_dir/5_place_congestion.rpt
}
set file [open $report_dir/5_place_route.log w]
puts $file $route_log
close $file
if {![regexp {Final congestion report.*\nTotal +\d+ +\d+ +[\d.]+% +(\d+) / +(\d+) / +(\d+)} $route_log -> horizontal vertical overflow]} {
  error "no congestion total in the trial route"
}
figure 5_place overflow $overflow
