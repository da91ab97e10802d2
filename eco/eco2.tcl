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
file delete $report_dir/eco2.figures $report_dir/eco2_global_route.figures $report_dir/final.figures

set block [ord::get_db_block]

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
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# The edit wires spare cells only. Spare gates, tie cells and tie nets carry
# dont_touch, and the database refuses to rewire a pin of a dont_touch cell
# or net, so it is lifted on exactly the used cells and their groups' tie
# nets for the edit, and set again after it.
set lifted {}
set used {}
set file [open $::env(EDIT)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  set words [split [string trim $line] " "]
  if {[llength $words] == 0 || [lindex $words 0] ne "spare"} continue
  lassign $words - name group
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match "spare_${group}_*" $name]} {
    error "the edit uses $name, which is not a spare cell of group $group"
  }
  lappend used $inst
  foreach object [list $inst [$block findNet spare_${group}_tie_low] [$block findNet spare_${group}_tie_high]] {
    if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $lifted} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
  }
}
foreach line $lines {
  set words [split [string trim $line] " "]
  if {[llength $words] == 0} continue
  switch -- [lindex $words 0] {
    spare {}
    net {
      if {[odb::dbNet_create $block [lindex $words 1]] eq "NULL"} {
        error "cannot create net [lindex $words 1]"
      }
    }
    connect - load {
      lassign $words action name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      if {($action eq "connect") != ($inst in $used)} {
        error "the edit's line '$line' rewires a cell that is [expr {$action eq "connect" ? "not a used spare" : "a spare"}]"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
    }
    default {
      error "unread edit line: $line"
    }
  }
}
foreach object $lifted {
  $object setDoNotTouch 1
}
figure eco2 spares_used [llength $used]
figure eco2 dont_touch_lifted_and_set [llength $lifted]

# nothing moves: every cell keeps its master, place and orientation
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] ||
      [dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $places_before]} {
  error "the edit added, moved or changed $moved cells"
}

# the changed nets get global routes, and setup and hold are read on them
# before the wires are drawn
global_route -end_incremental -verbose -congestion_report_file $report_dir/eco2_congestion.rpt
estimate_parasitics -global_routing
report_setup eco2_global_route
report_hold eco2_global_route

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
set file [open $report_dir/eco2_touched_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
figure eco2 nets_touched [llength $touched]

detailed_route -output_drc $report_dir/eco2_drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/eco2_antenna.rpt]
figure eco2 antenna_nets $antennas
file delete $report_dir/eco2_drc.rpt
detailed_route -check_only -output_drc $report_dir/eco2_drc.rpt
if {![file exists $report_dir/eco2_drc.rpt]} {
  error "the router's checker wrote no report"
}
set file [open $report_dir/eco2_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
figure eco2 drc_violations $violations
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
