set check check_floorplan
source scripts/common.tcl

set settings_file [need_file [setting SETTINGS flow/settings.tcl]]
set block [read_layout [setting DEF build/flow/4_global_place.def]]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the subcarrier count is taken from the ports, one SRAM to each pair
set subcarriers [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {lane_valid\[*}]]
set sram_count [expr {$subcarriers / 2}]
set couple_count [expr {$sram_count / 2}]
figure subcarriers $subcarriers

# flow settings, read as plain assignments
set settings {}
set handle [open $settings_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set\s+(\w+)\s+(.+?)\s*$} $line -> name value]} {
    dict set settings $name [string trim $value "{}\""]
  }
}
close $handle

# Utilization is cells, taps and macros over the core. Repair buffers and the
# scan swap can only add to the starting 48%, so the band is uneven.
set utilization_low 46.0
set utilization_high 54.0
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
figure utilization_pct [format %.1f $utilization]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% of the core (target 48%%, accepted %.0f to %.0f)" $utilization $utilization_low $utilization_high]
verdict utilization_setting [expr {[dict get $settings utilization] == 0.48}] \
  "the flow sizes the core for [dict get $settings utilization]"

# outline
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - 1.5) <= 0.01}] \
  [format "%.3f x %.3f um, %.3f:1 (1.5 within 0.01)" $die_width $die_height $aspect]

# Macros 2q and 2q+1 form couple q, R0 west with pins west and MY east with
# pins east. A couple is back to back where nothing fits between them.
set srams {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    verdict macro_names 0 "cannot tell the pair of [$inst getName]"
    continue
  }
  dict set srams $pair $inst
}
verdict macro_count [expr {[dict size $srams] == $sram_count && $sram_count % 2 == 0}] \
  "[dict size $srams] of $sram_count register files placed, for couples of two"

proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}

set couple_faults {}
set halo [dict get $settings sram_halo]
for {set q 0} {$q < $couple_count} {incr q} {
  if {![dict exists $srams [expr {2 * $q}]] || ![dict exists $srams [expr {2 * $q + 1}]]} {
    lappend couple_faults "couple $q incomplete"
    continue
  }
  set west [dict get $srams [expr {2 * $q}]]
  set east [dict get $srams [expr {2 * $q + 1}]]
  if {[$west getOrient] ne "R0" || [pin_side $west] ne "west"} {
    lappend couple_faults "SRAM [expr {2 * $q}] is [$west getOrient] with pins [pin_side $west]"
  }
  if {[$east getOrient] ne "MY" || [pin_side $east] ne "east"} {
    lappend couple_faults "SRAM [expr {2 * $q + 1}] is [$east getOrient] with pins [pin_side $east]"
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [expr {([$east_box xMin] - [$west_box xMax]) / $dbu}]
  if {$gap < 0 || $gap >= $halo || [$west_box yMin] != [$east_box yMin]} {
    lappend couple_faults [format "couple %d is not back to back (gap %.3f um)" $q $gap]
  }
  set centre [expr {([$west_box xMin] + [$east_box xMax]) / 2.0 / $dbu}]
  set planned [expr {(2 * $q + 1) * $die_width / (2.0 * $couple_count)}]
  if {abs($centre - $planned) > 1.0} {
    lappend couple_faults [format "couple %d centred at %.2f um, planned %.2f" $q $centre $planned]
  }
}
verdict macro_orientation [expr {[llength $couple_faults] == 0}] \
  [expr {[llength $couple_faults] ? [join $couple_faults ", "] : "$couple_count R0/MY couples back to back at (2q+1)W/[expr {2 * $couple_count}], pins facing their channels"}]

# keep-out: no cell within the halo of a macro
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo * $dbu)}]
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_out [expr {$halo > 0 && [llength $intruders] == 0}] \
  "[llength $intruders] cells within the $halo um halo of a macro [lrange $intruders 0 4]"

# pin sides
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[$bterm getBlock] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

set misplaced {}
set east_pins {}
set lane_x {}
set phase_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [edge_of $bterm]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[string match lane_* $name]} {
    set wanted south
    regexp {\[(\d+)\]} $name -> bit
    set lane [expr {[string match lane_data* $name] ? $bit / 32 : $bit}]
    dict lappend lane_x $lane $x
  } elseif {[string match phase_* $name]} {
    set wanted north
    regexp {\[(\d+)\]} $name -> bit
    set sub [expr {[string match phase_data* $name] ? $bit / 16 : $bit}]
    dict lappend phase_x $sub $x
  } else {
    set wanted east
    dict set east_pins $name $y
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name on the $edge edge"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge: [lrange $misplaced 0 4]" : "lane_ south, phase_ north, the rest east"}]

set lowest [lindex [lsort -real -stride 2 -index 1 $east_pins] 0]
verdict clock_pin [expr {$lowest eq "clk"}] "the southmost east pin is $lowest"

# each group of pins lies wholly west of the next subcarrier's
proc in_order {groups} {
  set previous -1e9
  foreach index [lsort -integer [dict keys $groups]] {
    set xs [lsort -real [dict get $groups $index]]
    if {[lindex $xs 0] <= $previous} {
      return $index
    }
    set previous [lindex $xs end]
  }
  return ""
}
set lane_fault [in_order $lane_x]
verdict lane_order [expr {$lane_fault eq "" && [dict size $lane_x] == $subcarriers}] \
  [expr {$lane_fault eq "" ? "[dict size $lane_x] lane groups west to east" : "lane $lane_fault overlaps or precedes the one before"}]
set phase_fault [in_order $phase_x]
verdict phase_order [expr {$phase_fault eq "" && [dict size $phase_x] == $subcarriers}] \
  [expr {$phase_fault eq "" ? "[dict size $phase_x] phase groups west to east" : "subcarrier $phase_fault overlaps or precedes the one before"}]

# Lane and phase pins stand on M5 tracks, neighbours three tracks apart or
# more. One track is too close for vias at one height on both pins: the V4
# and V5 cuts stand 0.024 um apart against 0.034 um, and the 0.046 um wide M4
# and M6 pads of VIA45 and VIA56 0.002 um apart. Two tracks clear those
# spacings, but the pads then stand 0.050 um apart, 2 nm beyond the 0.048 um
# end-of-line keep-out of M4 and M6, which leaves pin access no slack in the
# block or in its parent. Three tracks keep 0.098 um between the pads.
set pin_layer M5
set least_tracks 3
set m5_pitch [dict get $settings m5_track_pitch]
set m5_offset [dict get $settings m5_track_offset]
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set pitch_faults {}
if {$track_step != round($m5_pitch * $dbu) || $track_origin != round($m5_offset * $dbu)} {
  lappend pitch_faults [format "%s tracks from %.3f at %.3f um, planned %.3f at %.3f" $pin_layer \
    [expr {$track_origin / $dbu}] [expr {$track_step / $dbu}] $m5_offset $m5_pitch]
}
set least [expr {$least_tracks * $track_step}]
set pitches {}
foreach {kind pattern count} [list lane lane_* [expr {34 * $subcarriers}] phase phase_* [expr {17 * $subcarriers}]] {
  set pins {}
  set off_track {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[[$box getTechLayer] getName] ne $pin_layer || ($x - $track_origin) % $track_step != 0} {
          lappend off_track [$bterm getName]
        }
        lappend pins [list $x [$bterm getName]]
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set nearest ""
  foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 0]}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [lindex $left 1] [lindex $right 1]]
    }
  }
  if {[llength $pins] != $count || $nearest eq ""} {
    lappend pitch_faults "[llength $pins] $kind pins, expected $count"
    continue
  }
  lassign $nearest gap west east
  dict set pitches $kind [format %.3f [expr {$gap / $dbu}]]
  figure ${kind}_pin_pitch_um [dict get $pitches $kind]
  if {[llength $off_track]} {
    lappend pitch_faults "[llength $off_track] $kind pins off the $pin_layer tracks [lrange $off_track 0 3]"
  }
  if {$gap < $least} {
    lappend pitch_faults "$west and $east [dict get $pitches $kind] um apart"
  }
}
verdict pin_pitch [expr {[llength $pitch_faults] == 0}] \
  [expr {[llength $pitch_faults] ? [join $pitch_faults ", "] : [format "lane pins %s um and phase pins %s um apart or more, on %s tracks, against %.3f um (%d tracks)" \
    [dict get $pitches lane] [dict get $pitches phase] $pin_layer [expr {$least / $dbu}] $least_tracks]}]

# scan chains, traced from each scan_in through buffers to the next SI pin
proc scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc next_in_chain {net visited} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains {}
set chain_faults {}
set on_chain {}
for {set index 0} {$index < 8} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    continue
  }
  set net [$start getNet]
  set length 0
  set end ""
  while {1} {
    set next [next_in_chain $net {}]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend chain_faults "chain $index meets [$object getName] twice"
      break
    }
    dict set on_chain [$object getName] $index
    incr length
    set qn [$object findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index ends at the open output of [$object getName]"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at $end"
  }
  lappend chains $length
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[scan_flop $master]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
figure scan_chain_lengths [join $chains ,]
if {$scan_flops == 0} {
  verdict scan_chains 0 "no scan flops: the chains are not stitched"
} else {
  set shortest [tcl::mathfunc::min {*}$chains]
  set longest [tcl::mathfunc::max {*}$chains]
  set allowed [expr {max(1, int(ceil(0.01 * $scan_flops / 8.0)))}]
  if {$longest - $shortest > $allowed} {
    lappend chain_faults "lengths $shortest to $longest differ by more than $allowed"
  }
  if {[dict size $on_chain] != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - [dict size $on_chain]}] scan flops on no chain"
  }
  verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join $chain_faults ", "] : "8 chains of $shortest to $longest flops, $scan_flops in all"}]
}
# flops with an asynchronous reset have no scan twin and stay off the chains
set unswapped {}
foreach name $plain_flops {
  set master [[$block findInst $name] getMaster]
  if {[regexp {^DFF[HL]QN} [$master getName]]} {
    lappend unswapped $name
  }
}
verdict scan_swap [expr {[llength $unswapped] == 0}] \
  "[llength $unswapped] flops with a scan twin left plain, [llength $plain_flops] plain flops in all [lrange $plain_flops 0 3]"

# routing layers
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}
set layer_faults {}
foreach name {signal_layers clock_layers} {
  if {![dict exists $settings $name] || ![regexp {^(M\d+)-(M\d+)$} [dict get $settings $name] -> bottom top]} {
    lappend layer_faults "$name unset or unreadable"
    continue
  }
  if {[layer_number $bottom] < 1 || [layer_number $top] > 7} {
    lappend layer_faults "$name [dict get $settings $name]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > 7} {
        lappend layer_faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join $layer_faults ", "] : "signals [dict get $settings signal_layers], clock [dict get $settings clock_layers], pins within M1 to M7"}]

finish
