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
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco3_hold_$mode.rpt

# the second stage's data input and every register input that it drives
set stage [get_cells *u_reset.u_sync.second_q*]
if {[llength $stage] != 1} {
  error "expected one second stage of the reset synchroniser, found [llength $stage]"
}
set ends [concat [get_pins -of_objects $stage -filter "name == D"] \
  [get_fanout -from [get_pins -of_objects $stage -filter "direction == output"] -endpoints_only -flat -trace_arcs enabled]]
set edited ""
foreach pin $ends {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack ne "INF" && ($edited eq "" || $slack < $edited)} {
    set edited $slack
  }
}
if {$edited eq ""} {
  error "no timed end among the [llength $ends] ends behind the synchroniser"
}
report_checks -path_delay min -to $ends -group_path_count 3 > $build_dir/reports/eco3_hold_${mode}_stage.rpt

puts [format "eco3 hold: mode %s at FF, worst slack %.1f ps, %.1f ps at the %d register ends of the second stage and behind it (at least %.1f)" \
  $mode $worst $edited [llength $ends] $hold_margin]
if {$worst < $hold_margin || $edited < $hold_margin} {
  error [format "hold at FF in mode %s is %.1f ps, under the %.1f ps kept for the parent" $mode [expr {min($worst, $edited)}] $hold_margin]
}
