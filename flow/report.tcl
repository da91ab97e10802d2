set report_dir $build_dir/reports
file mkdir $report_dir

proc figure {stage name value} {
  set file [open $::report_dir/$stage.figures a]
  puts $file "$name $value"
  close $file
  puts "figure $stage $name $value"
}

proc worst_slack_of {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed endpoint among [llength $pins] pins"
  }
  return $worst
}

# the loop adders close in one cycle, so their ends are watched on their own,
# and so are the estimators' shadow weights, the third path class of the
# speed grade's budget
proc report_loop_registers {stage side} {
  foreach {name pattern} {theta_q *u_loop*theta_q* freq_q *u_loop*freq_q* acc_q *u_tracker*acc_q* shadow_q *u_est*shadow_q*} {
    set cells [get_cells -quiet $pattern]
    set pins [get_pins -quiet -of_objects $cells -filter "name == D"]
    if {[llength $pins] == 0} {
      error "no register matches $pattern"
    }
    figure $stage ${name}_${side}_slack_ps [format %.1f [worst_slack_of $pins $side]]
    report_checks -path_delay $side -to $pins -group_path_count 1 > $::report_dir/${stage}_${name}_$side.rpt
  }
}

proc report_setup {stage} {
  figure $stage wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
  figure $stage tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} > $::report_dir/${stage}_setup.rpt
  report_loop_registers $stage max
}

proc report_hold {stage} {
  figure $stage hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
  figure $stage hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  report_checks -path_delay min -group_path_count 20 -sort_by_slack > $::report_dir/${stage}_hold.rpt
  report_loop_registers $stage min
}

# area and threshold mix, taps and macros apart
proc report_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create L 0 R 0 SL 0]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  figure $stage cells $cells
  figure $stage cell_area_um2 [format %.1f $cell_area]
  figure $stage utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  dict for {vt count} $counts {
    figure $stage cells_$vt $count
    figure $stage cells_${vt}_pct [format %.1f [expr {100.0 * $count / $cells}]]
  }
}

# depth and widest fanout of the buffer tree behind a port
proc report_port_tree {stage port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set levels 0
  set widest 0
  set sinks 0
  while {[llength $nets] > 0} {
    incr levels
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  figure $stage ${port}_tree_levels $levels
  figure $stage ${port}_tree_fanout $widest
  figure $stage ${port}_tree_sinks $sinks
  return $widest
}

# clock arrivals at the flops and SRAMs, and the slowest clock edge at a flop
proc report_clock_tree {stage} {
  set arrivals {}
  set sram_arrivals {}
  set slew 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match $::sram_master [get_property [get_property $pin instance] ref_name]]} {
      lappend sram_arrivals $arrival
    } else {
      lappend arrivals $arrival
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set arrivals [lsort -real $arrivals]
  set sram_arrivals [lsort -real $sram_arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  figure $stage insertion_ps [format %.1f $latest]
  figure $stage earliest_ps [format %.1f $earliest]
  figure $stage spread_ps [format %.1f [expr {$latest - $earliest}]]
  figure $stage off_mean_ps [format %.1f [expr {max($latest - $mean, $mean - $earliest)}]]
  figure $stage clock_slew_ps [format %.1f $slew]
  figure $stage sram_clock_ps [format %.1f-%.1f [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
  report_clock_skew -setup > $::report_dir/${stage}_skew.rpt
  report_clock_latency > $::report_dir/${stage}_latency.rpt
}
