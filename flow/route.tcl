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

# The trunk must keep its rule on M6 and M7. The DEF marks every wire that the
# router drew without the rule as TAPER, and such a wire, like any trunk wire
# below M6, may only reach a pin.
set trunk_pin_reach 2.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_pins [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set trunk_pins [$net getName] $boxes
}
if {[dict size $trunk_pins] == 0} {
  error "no net carries the clock_trunk rule"
}

proc pin_distance {boxes x y} {
  set nearest ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# a taper wire is walked in steps of 10 database units, because a wire that
# runs between two pins is farthest from both at its middle
set rule_length 0
set taper_length 0
set farthest 0
set net ""
set routed {}
set in_nets 0
set file [open $build_dir/8_route.def]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {$line eq "END NETS"} break
  if {[regexp {^- (\S+)} $line -> name]} {
    set net [expr {[dict exists $trunk_pins $name] ? $name : ""}]
    continue
  }
  if {$net eq "" || [regexp {^(\(|\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE) )} $line]} continue
  set line [string trimright $line " ;"]
  if {![regexp {^(?:\+ ROUTED|NEW) (\S+)( TAPER)?((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)(?: \S+| RECT \( [-\d ]+ \))?$} $line -> layer taper points]} {
    close $file
    error "unread route of $net: $line"
  }
  set boxes [dict get $trunk_pins $net]
  lappend routed $net
  set reaches_pin [expr {$taper ne "" || $layer ni {M6 M7}}]
  set previous {}
  foreach {- x y} [regexp -all -inline {\( ([-\d*]+) ([-\d*]+)} $points] {
    if {$x eq "*"} {
      set x [lindex $previous 0]
    }
    if {$y eq "*"} {
      set y [lindex $previous 1]
    }
    if {$previous eq ""} {
      if {$reaches_pin} {
        set farthest [expr {max($farthest, [pin_distance $boxes $x $y])}]
      }
      set previous [list $x $y]
      continue
    }
    lassign $previous x0 y0
    set length [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$reaches_pin} {
      for {set step 0} {$step <= $length} {incr step 10} {
        set px [expr {$x0 + ($x > $x0 ? $step : ($x < $x0 ? -$step : 0))}]
        set py [expr {$y0 + ($y > $y0 ? $step : ($y < $y0 ? -$step : 0))}]
        set farthest [expr {max($farthest, [pin_distance $boxes $px $py])}]
      }
      set farthest [expr {max($farthest, [pin_distance $boxes $x $y])}]
    }
    if {$layer in {M6 M7}} {
      if {$taper ne ""} {
        incr taper_length $length
      } else {
        incr rule_length $length
      }
    }
    set previous [list $x $y]
  }
}
close $file
set unrouted [dict keys [dict remove $trunk_pins {*}$routed]]
if {[llength $unrouted] > 0} {
  error "the DEF holds no route of the trunk nets $unrouted"
}
figure 8_route trunk_rule_um [format %.1f [expr {$rule_length / double($dbu)}]]
figure 8_route trunk_taper_um [format %.1f [expr {$taper_length / double($dbu)}]]
figure 8_route trunk_pin_reach_um [format %.2f [expr {$farthest / double($dbu)}]]
if {$rule_length == 0 || $farthest > $trunk_pin_reach * $dbu} {
  error [format "the clock trunk keeps its rule on %.1f um of M6 and M7, and its wire below M6 or without the rule reaches %.2f um from a pin (at most %.1f)" \
    [expr {$rule_length / double($dbu)}] [expr {$farthest / double($dbu)}] $trunk_pin_reach]
}
