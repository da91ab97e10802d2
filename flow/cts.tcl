source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

# hold is repaired at the fast corner, setup at the slow one
load_stage 5_place {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/6_cts.figures $report_dir/6_cts_tree.figures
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
# It keeps double spacing on M6 and M7 at the layers' own width. Their width
# table (0.032, 0.160 um and up) has no double width, and a wider wire needs
# cuts as wide as itself, which none of the kit's vias has. The router draws
# any other width at the least one and drops the rule's spacing with it.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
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
figure 6_cts trunk_um [format %.1f [expr {$trunk_length / double($dbu)}]]
figure 6_cts trunk_end_um [format "%.1f,%.1f" [expr {[$from xMin] / double($dbu)}] [expr {[$from yMin] / double($dbu)}]]

# Each SRAM gets a buffer of its own beside its clock pins, a copy of the
# nearest leaf buffer fed from the same net, because its two clock pins load
# a leaf as much as 80 flops and would slow that leaf's edge past the slew limit.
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
    lappend leaves $driver
  }
}
set count 0
foreach {read write} $sram_clocks {
  set pin_box [$read getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach driver $leaves {
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf $driver
    }
  }
  set source ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set source [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $read connect $net
  $write connect $net
  # the buffer goes into the channel, clear of the halo, and is legalized below
  set macro_box [[$read getInst] getBBox]
  set gap [expr {round(2 * $sram_halo * $dbu)}]
  set x [expr {[[$read getInst] getOrient] eq "R0" ? [$macro_box xMin] - $gap - [[$leaf getMaster] getWidth] : [$macro_box xMax] + $gap}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
check_placement

# port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 6_cts_tree
report_setup 6_cts_tree

# setup first, then hold at the fast corner, which the SRAM inputs need most
repair_timing -setup
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
figure 6_cts hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement

estimate_parasitics -placement
report_setup 6_cts
report_hold 6_cts
report_cells 6_cts
save_stage 6_cts
