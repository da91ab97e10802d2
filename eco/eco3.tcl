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
file delete $report_dir/eco3.figures $report_dir/eco3_global_route.figures $report_dir/final.figures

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

# pins of every net and the place of every cell before the change
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the synchroniser's second stage and the tie net that holds its set inactive
set stages {}
foreach inst [$block getInsts] {
  if {[string match "*u_reset.u_sync.second_q*" [$inst getName]]} {
    lappend stages $inst
  }
}
if {[llength $stages] != 1} {
  error "expected one second stage of the reset synchroniser, found [llength $stages]"
}
set stage [lindex $stages 0]
set stage_name [$stage getName]
if {[[$stage getMaster] getName] ne "DFFASRHQNx1_ASAP7_75t_R"} {
  error "$stage_name is a [[$stage getMaster] getName], not the cleared flop of the release"
}
set clear [$stage findITerm RESETN]
set set_pin [$stage findITerm SETN]
set reset_net [$clear getNet]
set tie_net [$set_pin getNet]
if {$reset_net eq "NULL" || $tie_net eq "NULL"} {
  error "$stage_name has an unconnected clear or set"
}
set tie_drivers {}
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend tie_drivers [[[$iterm getInst] getMaster] getName]
  }
}
if {[llength $tie_drivers] != 1 || ![string match TIEHI* [lindex $tie_drivers 0]] || [llength [$tie_net getBTerms]] > 0} {
  error "the set of $stage_name is on [$tie_net getName], driven by '$tie_drivers', not by one tie-high cell"
}
puts "eco3: $stage_name RESETN moves from [$reset_net getName] ([llength [$reset_net getITerms]] pins) to [$tie_net getName], the tie-high net of its SETN"

global_route -start_incremental

# rst_n then clears the first stage alone, and the second stage samples it at each edge
$clear disconnect
$clear connect $tie_net
figure eco3 pins_rewired 1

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

global_route -end_incremental -verbose -congestion_report_file $report_dir/eco3_congestion.rpt
estimate_parasitics -global_routing
report_setup eco3_global_route
report_hold eco3_global_route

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
set file [open $report_dir/eco3_touched_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
figure eco3 nets_touched [llength $touched]
if {[llength $touched] != 2} {
  error "the edit changed the pins of [llength $touched] nets, not the two of the moved pin"
}

detailed_route -output_drc $report_dir/eco3_drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/eco3_antenna.rpt]
figure eco3 antenna_nets $antennas
file delete $report_dir/eco3_drc.rpt
detailed_route -check_only -output_drc $report_dir/eco3_drc.rpt
if {![file exists $report_dir/eco3_drc.rpt]} {
  error "the router's checker wrote no report"
}
set file [open $report_dir/eco3_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
figure eco3 drc_violations $violations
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
