source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

# the floorplan needs no timing views
suppress_message ORD 2011
read_technology
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area after the scan swap
set cell_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    incr sram_count
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# A layout with spare cells counts its planned groups in the starting figure,
# since they are placed after global placement and the netlist lacks them.
if {$flow_config in $spare_configs} {
  set group_area 0.0
  foreach cell $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "floorplan: %d spare groups of %.2f um2 counted in the cells" $spare_groups $group_area]
  set cell_area [expr {$cell_area + $spare_groups * $group_area}]
}
set subcarriers $::env(SUBCARRIERS)
set pairs [expr {$subcarriers / 2}]
if {$sram_count != $pairs} {
  error "expected $pairs instances of $sram_master for $subcarriers subcarriers, found $sram_count"
}
# the macros go in back-to-back couples
if {$pairs % 2 != 0} {
  error "$pairs SRAMs cannot be placed in couples"
}
set couples [expr {$pairs / 2}]

# outline, taps counted from a first guess of the rows
set tap [$db findMaster $tap_master]
set tap_width [expr {[$tap getWidth] / double($dbu)}]
set tap_area [expr {$tap_width * $row_height}]
set width [expr {sqrt(($cell_area + $pairs * $sram_area) / $utilization * $aspect)}]
set rows [expr {round($width / $aspect / $row_height)}]
set taps_per_row [expr {ceil($width / $tap_pitch) + 1 + $pairs}]
set tap_total [expr {$rows * $taps_per_row * $tap_area}]
set core_area [expr {($cell_area + $tap_total + $pairs * $sram_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set rows [expr {round($width / $aspect / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, taps %.1f um2, core %.3f x %.3f um from %.0f%% utilization" \
  $cell_area $tap_total $width $height [expr {100 * $utilization}]]

# the outline is fixed at RTL freeze, so later netlists keep it
if {[info exists frozen_core]} {
  lassign $frozen_core width height
  puts [format "floorplan: core %.3f x %.3f um as frozen, utilization %.1f%%" \
    $width $height [expr {100 * ($cell_area + $tap_total + $pairs * $sram_area) / ($width * $height)}]]
}
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# the margin keeps the rails at the row edges inside the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# SRAM couples back to back, pins facing the channels
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    error "cannot tell the pair of SRAM [$inst getName]"
  }
  dict set srams $pair $inst
}
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]

# A via straight over an SRAM pin widens its M4 patch onto the macro's supply
# bars, so each macro moves outward by whole sites until the nearest M5 track
# beyond its pins lies 12 to 30 nm outside their centres.
set pin_box [[$sram findMTerm {rdata_out[0]}] getBBox]
set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set site_step [expr {round($site_width * $dbu)}]
set track_pitch [expr {round($m5_track_pitch * $dbu)}]
set track_offset [expr {round($m5_track_offset * $dbu)}]
proc clear_of_track {centre side} {
  set distance [expr {($centre - $::track_offset) % $::track_pitch}]
  if {$side eq "east"} {
    set distance [expr {($::track_pitch - $distance) % $::track_pitch}]
  }
  return [expr {$distance >= 12 && $distance <= 30}]
}

set couple_west {}
set couple_east {}
for {set q 0} {$q < $couples} {incr q} {
  set centre [expr {$core_margin + (2 * $q + 1) * $width / (2.0 * $couples)}]
  set west_x [expr {$core_margin + floor(($centre - $sram_width - $core_margin) / $site_width) * $site_width}]
  set east_x [expr {$core_margin + ceil(($west_x + $sram_width + $sram_gap - $core_margin) / $site_width) * $site_width}]
  set west [expr {round($west_x * $dbu)}]
  set east [expr {round($east_x * $dbu)}]
  while {![clear_of_track [expr {$west + $pin_centre}] west]} {
    incr west -$site_step
  }
  while {![clear_of_track [expr {$east + [$sram getWidth] - $pin_centre}] east]} {
    incr east $site_step
  }
  set west_x [expr {$west / double($dbu)}]
  set east_x [expr {$east / double($dbu)}]
  place_macro -macro_name [[dict get $srams [expr {2 * $q}]] getName] -location [list $west_x $sram_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $srams [expr {2 * $q + 1}]] getName] -location [list $east_x $sram_y] -orientation MY -exact
  lappend couple_west $west_x
  lappend couple_east [expr {$east_x + $sram_width}]
}
foreach inst [dict values $srams] {
  $inst setPlacementStatus FIRM
}

# Keep-outs: no rows within the halo, and a placement blockage over it so
# that global placement, which ignores rows, keeps cells out as well.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The stock tap command leaves short rows beside the macros without taps,
# so every row piece gets a tap at each end and then one every tap_pitch.
set tap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [expr {[$box xMax] - [$tap getWidth]}]
  set step [expr {round($site_width * $dbu)}]
  set positions [list $row_x0 $row_x1]
  set pieces [expr {int(ceil(($row_x1 - $row_x0) / ($tap_pitch * $dbu)))}]
  for {set i 1} {$i < $pieces} {incr i} {
    set x [expr {$row_x0 + round(($row_x1 - $row_x0) * $i / double($pieces) / $step) * $step}]
    lappend positions $x
  }
  foreach x [lsort -integer -unique $positions] {
    set inst [odb::dbInst_create $block $tap "TAP_$tap_count"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr tap_count
  }
}
puts "floorplan: $tap_count taps"

# lane pins under their pair's column, phase pins under their subcarrier
proc track_x {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
proc track_y {y} {
  return [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
}

proc place_row_of_pins {names layer x0 x1 y} {
  set count [llength $names]
  set pitch [expr {floor(($x1 - $x0) / $count / 0.048) * 0.048}]
  if {$pitch < 0.096} {
    error "no room for $count pins between $x0 and $x1"
  }
  set start [track_x [expr {($x0 + $x1 - ($count - 1) * $pitch) / 2.0}]]
  set i 0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [expr {$start + $i * $pitch}] $y] -force_to_die_boundary
    incr i
  }
}

for {set pair 0} {$pair < $pairs} {incr pair} {
  set q [expr {$pair / 2}]
  if {$pair % 2 == 0} {
    set x1 [expr {[lindex $couple_west $q] - $sram_halo}]
    set x0 [expr {$q == 0 ? 0.0 : ([lindex $couple_east [expr {$q - 1}]] + [lindex $couple_west $q]) / 2.0}]
  } else {
    set x0 [expr {[lindex $couple_east $q] + $sram_halo}]
    set x1 [expr {$q == $couples - 1 ? $die_width : ([lindex $couple_east $q] + [lindex $couple_west [expr {$q + 1}]]) / 2.0}]
  }
  set names {}
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend names "lane_valid\[$lane\]" "lane_ready\[$lane\]"
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "lane_data\[[expr {32 * $lane + $bit}]\]"
    }
  }
  place_row_of_pins $names $lane_pin_layer $x0 $x1 0.0
}

for {set sub 0} {$sub < $subcarriers} {incr sub} {
  set names [list "phase_valid\[$sub\]"]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "phase_data\[[expr {16 * $sub + $bit}]\]"
  }
  place_row_of_pins $names $phase_pin_layer [expr {$sub * $die_width / $subcarriers}] [expr {($sub + 1) * $die_width / $subcarriers}] $die_height
}

# east edge from the south: clock, configuration, reset, scan
set names [list clk cfg_in_valid cfg_in_ready]
for {set bit 0} {$bit < 16} {incr bit} { lappend names "cfg_in_data\[$bit\]" }
lappend names cfg_out_valid cfg_out_ready
for {set bit 0} {$bit < 16} {incr bit} { lappend names "cfg_out_data\[$bit\]" }
lappend names rst_n scan_mode scan_en
for {set bit 0} {$bit < 8} {incr bit} { lappend names "scan_in\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend names "scan_out\[$bit\]" }
set i 0
foreach name $names {
  place_pin -pin_name $name -layer $east_pin_layer -location [list $die_width [track_y [expr {$east_pin_start + $i * $east_pin_pitch}]]] -force_to_die_boundary
  incr i
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage 1_floorplan
