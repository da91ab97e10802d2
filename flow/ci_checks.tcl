source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

read_libraries {ss}
read_db $build_dir/4_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# every constraint matches something
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend faults "constraints: $line"
  }
}

# every endpoint constrained and clocked
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
foreach line [split [string trim $setup_log] \n] {
  if {[string trim $line] ne ""} {
    lappend faults "check_setup: $line"
  }
}

# SRAMs inside the core, on the row and site grid, apart, and turned to face their channels
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round($row_height * $dbu) != 0} {
    lappend faults "macro $name is off the placement grid"
  }
  regexp {g_pair\\?\[(\d+)\\?\]} $name -> pair
  set want [expr {$pair % 2 == 0 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $want} {
    lappend faults "macro $name is [$inst getOrient], not $want"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pairs [expr {$::env(SUBCARRIERS) / 2}]
if {[llength $boxes] != 2 * $pairs} {
  lappend faults "[expr {[llength $boxes] / 2}] macros of $sram_master, not $pairs"
}

# every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {[catch {check_placement} message]} {
  lappend faults "placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid: $net $message"
  }
}

foreach fault $faults {
  puts "ci check: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in the placed design"
}
puts "ci check: constraints, endpoints, macros and supplies pass"
