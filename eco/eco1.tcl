source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

# the released database, timed as the flow times it after the tree
set ::clock_tree_built 1
read_libraries {ss ff}
read_db $::env(START_ODB)
read_sdc $::env(SDC)
set_parasitic_model
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/eco1.figures $report_dir/final.figures

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# pins of every net and the place of every cell before the change
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# netlist edit
set new_cells {}
set new_flops {}
set removed 0
set file [open $::env(EDIT)]
while {[gets $file line] >= 0} {
  set words [split [string trim $line] " "]
  if {[llength $words] == 0} continue
  set action [lindex $words 0]
  switch -- $action {
    cell - flop {
      set master_name [lindex $words 2]
      if {$action eq "flop"} {
        set master_name [scan_twin $master_name]
        if {$master_name eq ""} {
          error "no scan twin of [lindex $words 2]"
        }
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "cannot create [lindex $words 1]"
      }
      lappend new_cells $inst
      if {$action eq "flop"} {
        lappend new_flops $inst
      }
    }
    net {
      if {[odb::dbNet_create $block [lindex $words 1]] eq "NULL"} {
        error "cannot create net [lindex $words 1]"
      }
    }
    connect {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $words 1]"
      }
      set iterm [$inst findITerm [lindex $words 2]]
      if {$iterm eq "NULL"} {
        error "[lindex $words 1] has no pin [lindex $words 2]"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net [lindex $words 3]]
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $words 1] to remove"
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "unread edit line: $line"
    }
  }
}
close $file
figure eco1 cells_edited [llength $new_cells]
figure eco1 cells_removed $removed

# Each new cell goes to the mean of the cells it connects to. A net of more
# than twelve pins counts only its driver, so that a wide fanout does not
# pull the cell to the middle of the die. Cells that only reach other new
# cells follow once those have places.
set targets [dict create]
set new_names [lmap inst $new_cells {$inst getName}]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set others [$net getITerms]
      if {[llength $others] > 12} {
        set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {$name in $new_names} {
          if {![dict exists $targets $name]} continue
          lassign [dict get $targets $name] x y
        } else {
          lassign [centre $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set targets [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    error "no place found for [$inst getName]"
  }
}

# Each new flop joins the chain that passes nearest: it goes between two
# neighbours on one leaf net, takes their clock and scan enable, and the
# second neighbour's scan input moves to its output.
foreach flop $new_flops {
  lassign [dict get $targets [$flop getName]] x y
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]]} continue
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} continue
    set previous ""
    foreach iterm [$si_net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq "" || $previous eq $flop} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne [[$previous findITerm CLK] getNet] || [$clock getSigType] ne "CLOCK"} continue
    lassign [centre $inst] x1 y1
    lassign [centre $previous] x0 y0
    set distance [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x0 - $x) + abs($y0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $previous $inst]
    }
  }
  if {$best eq ""} {
    error "no chain link on one leaf net for [$flop getName]"
  }
  lassign $best distance previous next
  set next_si [$next findITerm SI]
  set link [$next_si getNet]
  [$flop findITerm SI] connect $link
  $next_si disconnect
  $next_si connect [[$flop findITerm QN] getNet]
  [$flop findITerm CLK] connect [[$next findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  puts "eco1: [$flop getName] joins the chain between [$previous getName] and [$next getName] on [[[$next findITerm CLK] getNet] getName]"
  figure eco1 chain_link_um [format %.1f [expr {$distance / 2.0 / $dbu}]]
}
global_connect

# Start cells are locked, and fill gives way around each new cell's place,
# so that the legalizer moves only the new cells, and only into free sites.
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set clear_x [expr {round(3.0 * $dbu)}]
set clear_y [expr {round(2 * $row_height * $dbu)}]
set cleared 0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [centre $inst] x y
  foreach cell $new_cells {
    lassign [dict get $targets [$cell getName]] cx cy
    if {abs($x - $cx) < $clear_x && abs($y - $cy) < $clear_y} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
figure eco1 fill_cleared $cleared
detailed_placement
check_placement
set moved 0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [centre $inst] cx cy
  set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
figure eco1 new_cell_displacement_um [format %.2f [expr {$moved / double($dbu)}]]

# The new nets get their global routes before hold is timed. Hold repair then
# mends the ends that miss the margin; HOLD_REPAIR_OPTIONS keeps it from
# padding ends that meet it and from moving cells, so that start cells and
# the tree stay as they are. scan_en is free in the flow's constraints, so
# the new scan links are timed and repaired too.
global_route -end_incremental -verbose -congestion_report_file $report_dir/eco1_congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing
report_hold eco1_placed
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
figure eco1 hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file $report_dir/eco1_congestion.rpt
estimate_parasitics -global_routing
report_setup eco1_global_route
report_hold eco1_global_route

# every net whose pins changed is routed again from its new guides
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
set file [open $report_dir/eco1_touched_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
figure eco1 nets_touched [llength $touched]
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    figure eco1 net_gone $name
  }
}

detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/eco1_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $report_dir/eco1_antenna.rpt]
}
figure eco1 antenna_nets $antennas
file delete $report_dir/eco1_drc.rpt
detailed_route -check_only -output_drc $report_dir/eco1_drc.rpt
if {![file exists $report_dir/eco1_drc.rpt]} {
  error "the router's checker wrote no report"
}
set file [open $report_dir/eco1_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
figure eco1 drc_violations $violations

# fill in the gaps, and the start cells back to their own status
filler_placement $fill_cells
global_connect
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}
check_placement
report_cells final

save_stage final
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/final.v
if {$violations > 0 || $antennas > 0} {
  error "the ECO route ends with $violations rule violations and $antennas antenna nets"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_setup final
report_hold final
report_clock_tree final
