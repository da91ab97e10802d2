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
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco2_hold_$mode.rpt

# the ends that the change reaches: the data inputs of every register that a
# used spare drives, directly or through one start gate, the used flop's among them
set block [ord::get_db_block]
set ends {}
set file [open $::env(EDIT)]
while {[gets $file line] >= 0} {
  lassign [split [string trim $line] " "] action name
  if {$action ne "spare"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name of the edit"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[string match SDF* [[$load_inst getMaster] getName]]} {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend ends "[$load_inst getName]/D"
        }
        continue
      }
      # a start gate that a spare now drives, and the registers behind it
      if {[string match spare_* [$load_inst getName]]} continue
      foreach output [$load_inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach next [[$output getNet] getITerms] {
          if {[[$next getMTerm] getName] eq "D" && [string match SDF* [[[$next getInst] getMaster] getName]]} {
            lappend ends "[[$next getInst] getName]/D"
          }
        }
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
  error "no timed end among the [llength $pins] ends of the change"
}
report_checks -path_delay min -to $pins -group_path_count 3 > $build_dir/reports/eco2_hold_${mode}_edit.rpt

puts [format "eco2 hold: mode %s at FF, worst slack %.1f ps, %.1f ps at the %d register ends of the change (at least %.1f)" \
  $mode $worst $edited [llength $pins] $hold_margin]
if {$worst < $hold_margin || $edited < $hold_margin} {
  error [format "hold at FF in mode %s is %.1f ps, under the %.1f ps kept for the parent" $mode [expr {min($worst, $edited)}] $hold_margin]
}
