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

# the ends that the edit reaches: the data and scan inputs of the new
# registers and of every register that a new cell drives
set block [ord::get_db_block]
set ends {}
set file [open $::env(EDIT)]
while {[gets $file line] >= 0} {
  lassign [split [string trim $line] " "] action name
  if {$action ni {cell flop}} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name of the edit"
  }
  if {$action eq "flop"} {
    lappend ends "$name/D" "$name/SI"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set pin [[$load getMTerm] getName]
      if {$pin in {D SI} && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend ends "[[$load getInst] getName]/$pin"
      }
    }
  }
}
close $file
set pins [get_pins [lsort -unique $ends]]
set edited ""
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack ne "INF" && ($edited eq "" || $slack < $edited)} {
    set edited $slack
  }
}
if {$edited eq ""} {
  error "no timed end among the [llength $pins] ends of the edit"
}
report_checks -path_delay min -to $pins -group_path_count 3 > $build_dir/reports/eco1_hold_${mode}_edit.rpt

puts [format "eco1 hold: mode %s at FF, worst slack %.1f ps, %.1f ps at the %d ends of the edit (at least %.1f)" \
  $mode $worst $edited [llength $pins] $hold_margin]
if {$worst < $hold_margin} {
  error [format "hold at FF in mode %s is %.1f ps, under the %.1f ps kept for the parent" $mode $worst $hold_margin]
}
