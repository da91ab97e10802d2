source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

# hold of one mode at the fast corner alone, on the extracted wires, as sign-off reads it
set ::clock_tree_built 1
read_libraries {ff}
read_db $build_dir/final.odb
read_sdc $::env(MODE_SDC)
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set worst [expr {1e12 * [sta::worst_slack_cmd min]}]
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco1_hold_$mode.rpt
puts [format "eco1 hold: mode %s at FF, worst slack %.1f ps (at least %.1f)" $mode $worst $hold_margin]
if {$worst < $hold_margin} {
  error [format "hold at FF in mode %s is %.1f ps, under the %.1f ps kept for the parent" $mode $worst $hold_margin]
}
