set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]

# gate inputs of the AND-like cells sit on tie-high and the rest on tie-low,
# so that both tie cells drive loads and every output rests at a known level
set tie_high_cells {NAND2xp5 AND2x2 AOI22xp5 XOR2xp5}

set group_width 0
foreach cell $spare_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no cell ${cell}_ASAP7_75t_$spare_vt"
  }
  dict set masters $cell $master
  incr group_width [$master getWidth]
}

# rows and the cells that already hold sites in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the legal spot nearest a target: whole sites in a row, clear of taps and
# of groups placed before
proc spot_near {x y} {
  set best ""
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y + $::row_height * $::dbu / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set start [expr {$row_x0 + round(($x - $::group_width / 2.0 - $row_x0) / $::site_step) * $::site_step}]
    set limit [expr {round(20.0 * $::dbu / $::site_step)}]
    set found 0
    for {set shift 0} {$shift <= $limit && !$found} {incr shift} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $shift * $::site_step}]
        set x1 [expr {$x0 + $::group_width}]
        if {$x0 < $row_x0 || $x1 > $row_x1} continue
        set clear 1
        foreach span [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}] {
          if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set cost [expr {$dy + abs($x0 + $::group_width / 2.0 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x0 $row_y $orient]
        }
        set found 1
      }
    }
  }
  if {$best eq ""} {
    error "no row has room for a spare group near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
  }
  return [lrange $best 1 end]
}

# array sites: columns spread evenly over the core, rows from the middle of
# the lane band up at the row pitch
set sram_boxes {}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set lane_band_top [expr {[lindex [lindex [lsort -integer -index 1 $sram_boxes] 0] 1]}]
set column_pitch [expr {[$core dx] / double($spare_columns)}]
set sites [dict create]
set row_y [expr {([$core yMin] + $lane_band_top) / 2.0}]
for {set row 0} {$row_y < [$core yMax]} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $column_pitch}]
    set inside 0
    foreach box $sram_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $row_y >= $y0 && $row_y <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set sites "${column}_$row" [list $x $row_y]
    }
  }
  set row_y [expr {$row_y + $spare_row_pitch * $dbu}]
}

# Where the array's last row stands more than half a pitch below the core's
# top, the north band gets a row of its own, as far below the top as the
# first row stands above the bottom, so the phase output registers keep a
# group within reach.
set last_row_y [expr {$row_y - $spare_row_pitch * $dbu}]
if {[$core yMax] - $last_row_y > $spare_row_pitch * $dbu / 2} {
  set north_y [expr {[$core yMax] - ($lane_band_top - [$core yMin]) / 2.0}]
  for {set column 0} {$column < $spare_columns} {incr column} {
    dict set sites "${column}_$row" [list [expr {[$core xMin] + ($column + 0.5) * $column_pitch}] $north_y]
  }
  puts [format "spares: north band row %d at y %.2f um" $row [expr {$north_y / $dbu}]]
}

# Each unit gets a group among its registers: an array site inside the middle
# half of the unit's registers in x and y, or else the nearest free site,
# moved to their median. The check holds the group to the middle 80%, which
# leaves room for the registers to move in repair.
proc quartiles {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  return [list [lindex $values [expr {$count / 4}]] [lindex $values [expr {$count / 2}]] [lindex $values [expr {($count * 3) / 4}]]]
}
set claimed {}
foreach unit $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "*$unit.*" [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 10} {
    error "unit $unit has [llength $xs] registers"
  }
  lassign [quartiles $xs] x0 x_median x1
  lassign [quartiles $ys] y0 y_median y1
  set inside ""
  set nearest ""
  dict for {name site} $sites {
    lassign $site x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set inside $name
      break
    }
    set distance [expr {abs($x - $x_median) + abs($y - $y_median)}]
    if {$name ni $claimed && ($nearest eq "" || $distance < [lindex $nearest 0])} {
      set nearest [list $distance $name]
    }
  }
  if {$inside ne ""} {
    lappend claimed $inside
    puts "spares: site $inside lies among the registers of $unit"
  } else {
    set name [lindex $nearest 1]
    dict set sites $name [list $x_median $y_median]
    lappend claimed $name
    puts "spares: site $name moves to the registers of $unit"
  }
}

# groups, west to east in each row
set spare_area 0
foreach name [lsort -dictionary [dict keys $sites]] {
  lassign [dict get $sites $name] x y
  lassign [spot_near $x $y] x0 row_y orient
  dict lappend taken $row_y [list $x0 [expr {$x0 + $group_width}]]
  set low [odb::dbNet_create $block spare_${name}_tie_low]
  set high [odb::dbNet_create $block spare_${name}_tie_high]
  set counts [dict create]
  set at $x0
  foreach cell $spare_cells {
    set master [dict get $masters $cell]
    dict incr counts $cell
    set inst [odb::dbInst_create $block $master spare_${name}_${cell}_[expr {[dict get $counts $cell] - 1}]]
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus LOCKED
    incr at [$master getWidth]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    switch -glob $cell {
      TIELO* {
        [$inst findITerm L] connect $low
        lappend dont_touch [$inst getName]
      }
      TIEHI* {
        [$inst findITerm H] connect $high
        lappend dont_touch [$inst getName]
      }
      SDF* {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
        [$inst findITerm CLK] connect [[$block findBTerm clk] getNet]
      }
      default {
        set tie [expr {$cell in $tie_high_cells ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        lappend dont_touch [$inst getName]
      }
    }
  }
  lappend tie_nets [$low getName] [$high getName]
}

# the flops stay free, because the tree builder stops on a dont_touch flop
set_dont_touch [get_cells $dont_touch]
set_dont_touch [get_nets $tie_nets]
puts [format "spares: %d groups, %d cells, %.2f um2" [dict size $sites] [expr {[dict size $sites] * [llength $spare_cells]}] \
  [expr {$spare_area / double($dbu * $dbu)}]]
if {[dict size $sites] != $spare_groups} {
  error "the array gives [dict size $sites] spare groups, not $spare_groups"
}
