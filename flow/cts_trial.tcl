source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage 5_place {ss}
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/6_cts.figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# The SRAM clock pins come off the clock before the tree is built and are
# hung on the register tree after it, so that the builder does not put the
# macros on a tree of their own that arrives early.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on the clock net"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}

set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $tree_buffers {*}$cts_options

# The trunk is the run of single buffers from the pin to the first branch.
# It takes double width and spacing, and the clock layers keep it on M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set net $clock_net
set from [[$block findBTerm clk] getBBox]
set trunk_length 0
while {1} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
  set box [$inst getBBox]
  set trunk_length [expr {$trunk_length + abs([$box xMin] - [$from xMin]) + abs([$box yMin] - [$from yMin])}]
  set from $box
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}

# where the trunk ends against the centre of the register mass
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + [$box xCenter]}]
  set sum_y [expr {$sum_y + [$box yCenter]}]
  incr count
}
figure 6_cts trunk_um [format %.1f [expr {$trunk_length / double($dbu)}]]
figure 6_cts trunk_end_um [format "%.1f,%.1f" [expr {[$from xMin] / double($dbu)}] [expr {[$from yMin] / double($dbu)}]]
figure 6_cts register_centre_um [format "%.1f,%.1f" [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]

# each SRAM takes the clock from the nearest leaf buffer of the tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    lappend leaves $net $driver
  }
}
foreach iterm $sram_clocks {
  set box [[$iterm getInst] getBBox]
  set x [expr {[$box xMin] + ([[$iterm getInst] getOrient] eq "R0" ? 0 : [$box dx])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach {net driver} $leaves {
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
}
detailed_placement
check_placement

# port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
set sram_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match $sram_master [get_property [get_property $pin instance] ref_name]]} {
    lappend sram_arrivals $arrival
  } else {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set sram_arrivals [lsort -real $sram_arrivals]
figure 6_cts insertion_ps [format %.1f [lindex $arrivals end]]
figure 6_cts earliest_ps [format %.1f [lindex $arrivals 0]]
figure 6_cts spread_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
figure 6_cts sram_clock_ps [format %.1f-%.1f [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
report_clock_skew -setup > $report_dir/6_cts_skew.rpt
report_clock_latency > $report_dir/6_cts_latency.rpt
report_setup 6_cts
report_cells 6_cts
save_stage 6_cts
