set check check_spares
source scripts/common.tcl

# the plan's figures, from the flow settings
set settings_file [need_file [setting SETTINGS flow/settings.tcl]]
foreach name {FLOW_BUILD PLATFORM_DIR SRAM_LEF SRAM_LIB TOP} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
source $settings_file

# the database keeps dont_touch, which a DEF does not carry
set stage [setting STAGE 4_global_place]
read_db [need_file [setting ODB build/flow/$stage.odb]]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# spare cells by group
set groups [dict create]
set group_of [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$} $name -> column row cell number]} {
    lappend misnamed $name
    continue
  }
  dict lappend groups ${column}_$row $inst
  dict set group_of $name ${column}_$row
}
set group_count [dict size $groups]
set cell_count [tcl::mathop::+ 0 {*}[lmap group [dict values $groups] {llength $group}]]
figure groups $group_count
figure cells $cell_count
verdict groups [expr {$group_count == $spare_groups && [llength $misnamed] == 0}] \
  "$group_count groups of spare cells (planned $spare_groups), [llength $misnamed] cells misnamed [lrange $misnamed 0 2]"

# each group holds the planned cells, at the planned threshold
set planned [dict create]
foreach cell $spare_cells {
  dict incr planned ${cell}_ASAP7_75t_$spare_vt
}
set wrong {}
set area 0.0
dict for {group insts} $groups {
  set found [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr found [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  foreach master [lsort -unique [concat [dict keys $planned] [dict keys $found]]] {
    set want [expr {[dict exists $planned $master] ? [dict get $planned $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$want != $have} {
      lappend wrong "spare_$group: $have $master, planned $want"
    }
  }
}
figure area_um2 [format %.2f $area]
verdict contents [expr {[llength $wrong] == 0 && $group_count > 0}] \
  "[llength $wrong] differences from the planned [llength $spare_cells] cells a group [lrange $wrong 0 2]"

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# A change in the metal layers names the spare cells that it wired into the
# design, and the net of each of their pins, in its connection list.
set connections [setting CONNECTIONS ""]
set used [dict create]
set listed_pins [dict create]
set listed_reach ""
if {$connections ne ""} {
  set handle [open [need_file $connections]]
  set lines [split [read $handle] \n]
  close $handle
  set counts [dict create spare 0 connect 0 load 0 net 0 layer 0 reach 0]
  set unparsed {}
  set repeated {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    set length [llength $words]
    switch -- $keyword {
      spare {set parsed [expr {$length >= 4}]}
      connect -
      load {set parsed [expr {$length == 4}]}
      net {set parsed [expr {$length >= 4 && [lindex $words 2] in {new changed tie hold moved}}]}
      layer {set parsed [expr {$length == 2}]}
      reach {set parsed [expr {$length == 2 && [string is double -strict [lindex $words 1]]}]}
      default {set parsed 0}
    }
    if {!$parsed} {
      lappend unparsed "line $number '$line'"
      continue
    }
    dict incr counts $keyword
    lassign $words keyword first second third
    if {$keyword eq "spare"} {
      if {[dict exists $used $first]} {
        lappend repeated "$first on two spare lines"
      }
      dict set used $first $second
    } elseif {$keyword eq "connect"} {
      if {[dict exists $listed_pins [list $first $second]] && [dict get $listed_pins [list $first $second]] ne $third} {
        lappend repeated "$first/$second on two nets"
      }
      dict set listed_pins [list $first $second] $third
    } elseif {$keyword eq "reach"} {
      set listed_reach $first
    }
  }
  verdict connections [expr {[llength $unparsed] == 0 && [dict get $counts spare] > 0 && [dict get $counts reach] <= 1}] \
    "$connections: [join [lmap {keyword count} $counts {format "%d %s" $count $keyword}] ", "] lines, [llength $unparsed] unparsed [lrange $unparsed 0 2]"

  # each listed cell is a spare of the listed group
  set cell_faults $repeated
  dict for {cell group} $used {
    if {![dict exists $group_of $cell]} {
      lappend cell_faults "$cell is no spare cell"
    } elseif {[dict get $group_of $cell] ne $group} {
      lappend cell_faults "$cell is in group [dict get $group_of $cell], listed $group"
    }
  }
  figure used_cells [dict size $used]
  figure used_groups [llength [lsort -unique [dict values $used]]]
  verdict used_cells [expr {[llength $cell_faults] == 0 && [dict size $used] > 0}] \
    "[dict size $used] used spare cells in [llength [lsort -unique [dict values $used]]] groups, [llength $cell_faults] not spares of their listed group [lrange $cell_faults 0 2]"

  # every signal pin of a used cell on its listed net, and a used flop's D off tie-low
  set pin_faults {}
  set pins 0
  dict for {cell group} $used {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || ![dict exists $group_of $cell]} continue
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} continue
      incr pins
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $listed_pins [list $cell $pin]]} {
        lappend pin_faults "$cell/$pin without a connect line"
      } elseif {[net_name $iterm] ne [dict get $listed_pins [list $cell $pin]]} {
        lappend pin_faults "$cell/$pin on '[net_name $iterm]', listed [dict get $listed_pins [list $cell $pin]]"
      }
    }
    set low spare_[dict get $group_of $cell]_tie_low
    if {[string match SDF* [[$inst getMaster] getName]] && [net_name [$inst findITerm D]] eq $low} {
      lappend pin_faults "$cell/D still on $low"
    }
  }
  foreach key [dict keys $listed_pins] {
    lassign $key cell pin
    if {![dict exists $used $cell]} {
      lappend pin_faults "connect line for $cell, which no spare line names"
    } elseif {[$block findInst $cell] ne "NULL" && [[$block findInst $cell] findITerm $pin] eq "NULL"} {
      lappend pin_faults "connect line for $cell/$pin, which the cell does not have"
    }
  }
  verdict used_pins [expr {[llength $pin_faults] == 0 && $pins > 0}] \
    "$pins signal pins of used spare cells, [llength $pin_faults] off their listed nets or lines [lrange $pin_faults 0 2]"
}

# ties, gate inputs, gate outputs, dont_touch, and the flops' D
set tie_faults {}
set input_faults {}
set output_faults {}
set touchable {}
set data_faults {}
set flops {}
set used_gates 0
set used_flops 0
dict for {group insts} $groups {
  set low spare_${group}_tie_low
  set high spare_${group}_tie_high
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops $inst
      if {[dict exists $used $name]} {
        incr used_flops
      } elseif {[net_name [$inst findITerm D]] ne $low} {
        lappend data_faults "$name/D on '[net_name [$inst findITerm D]]'"
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend touchable $name
    }
    if {[dict exists $used $name]} {
      incr used_gates
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match TIE* $master]} {
        set want [expr {[string match TIELO* $master] ? $low : $high}]
        if {[net_name $iterm] ne $want} {
          lappend tie_faults "$name/$pin on '[net_name $iterm]', not $want"
        } elseif {$connections ne ""} {
          # a design pin on a tie net uses the tie cell, so the list must name it
          set net [$iterm getNet]
          set outside [llength [$net getBTerms]]
          foreach load [$net getITerms] {
            if {![string match spare_* [[$load getInst] getName]]} {
              incr outside
            }
          }
          if {$outside > 0} {
            lappend tie_faults "$name/$pin drives $outside pins outside the spares on $want"
          }
        }
      } elseif {[$iterm isInputSignal]} {
        if {[net_name $iterm] ni [list $low $high]} {
          lappend input_faults "$name/$pin on '[net_name $iterm]'"
        }
      } elseif {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend output_faults "$name/$pin drives [$net getName]"
        }
      }
    }
  }
}
# With a connection list, the used cells are judged by their listed nets
# above, and an unlisted cell found wired in is not free for the reach below.
set wired [dict create]
foreach fault [concat $tie_faults $input_faults $output_faults $data_faults] {
  dict set wired [lindex [split $fault /] 0] 1
}
if {$connections eq ""} {
  set unused ""
  set tie_text "tie cells off their group's tie net"
  set touchable_text ""
  set flop_text ""
} else {
  set unused "unused "
  set tie_text "unused tie cells off their group's tie net or loading a pin outside the spares"
  set touchable_text ", $used_gates used ones among those judged"
  set flop_text " $used_flops used,"
}
verdict ties [expr {[llength $tie_faults] == 0 && $group_count > 0}] \
  "[llength $tie_faults] $tie_text [lrange $tie_faults 0 2]"
verdict gate_inputs [expr {[llength $input_faults] == 0 && $group_count > 0}] \
  "[llength $input_faults] ${unused}gate inputs off their group's tie nets [lrange $input_faults 0 2]"
verdict gate_outputs [expr {[llength $output_faults] == 0 && $group_count > 0}] \
  "[llength $output_faults] ${unused}gate outputs loaded [lrange $output_faults 0 2]"
verdict dont_touch [expr {[llength $touchable] == 0 && $group_count > 0}] \
  "[llength $touchable] gates and tie cells without dont_touch$touchable_text [lrange $touchable 0 2]"
verdict flop_data [expr {[llength $data_faults] == 0 && [llength $flops] > 0}] \
  "[llength $flops] spare flops,$flop_text [llength $data_faults] ${unused}with D off the group's tie-low net [lrange $data_faults 0 2]"

# The scan enable is traced back through buffers to its port, and every
# chain forward from its scan_in port, through buffers, to its scan_out port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc buffer_input {inst} {
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
# the port that drives a net through buffers and inverters, and whether it arrives inverted
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inverted]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set input [buffer_input [$driver getInst]]
    if {$input eq ""} {
      return [list [[$driver getInst] getName] $inverted]
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  return [list "" $inverted]
}
set enable_faults {}
foreach inst $flops {
  lassign [source_port [[$inst findITerm SE] getNet]] port inverted
  if {$port ne "scan_en" || $inverted} {
    lappend enable_faults "[$inst getName]/SE from '$port'[expr {$inverted ? ", inverted" : ""}]"
  }
}
verdict flop_enable [expr {[llength $enable_faults] == 0 && [llength $flops] > 0}] \
  "[llength $enable_faults] spare flops with SE not buffered from scan_en [lrange $enable_faults 0 2]"

# A flop is on a chain when its SI leads back, through buffers and earlier
# flops, to a scan_in port, and its QN reaches the next SI or a scan_out port.
proc chain_of {inst} {
  set steps 0
  while {[incr steps] < 20000} {
    lassign [source_port [[$inst findITerm SI] getNet]] port inverted
    if {[string match {scan_in*} $port]} {
      return $port
    }
    set inst [[ord::get_db_block] findInst $port]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      return ""
    }
  }
  return ""
}
proc reaches_next {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[buffer_input $inst] eq $iterm} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [reaches_next [$out getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set on_chain [dict create]
set off_chain {}
foreach inst $flops {
  set port [chain_of $inst]
  if {$port eq "" || ![reaches_next [[$inst findITerm QN] getNet] 0]} {
    lappend off_chain [$inst getName]
  } else {
    dict incr on_chain $port
  }
}
figure spare_flops_by_chain [join [lmap {port count} [lsort -stride 2 -index 0 -dictionary $on_chain] {format %s=%d $port $count}] ,]
verdict flop_chain [expr {[llength $off_chain] == 0 && [llength $flops] > 0 && $chains > 0}] \
  "[llength $off_chain] of [llength $flops] spare flops on none of the $chains chains [lrange $off_chain 0 2]"

# Leaf nets exist once the tree is built: each spare flop's clock comes from
# a buffer that also clocks registers, not from the clk net itself.
if {$stage eq "4_global_place"} {
  puts "SKIP  leaf: a placed layout has no clock tree, so the leaf nets are judged on the tree and final layouts"
} else {
  set clock_net [[$block findBTerm clk] getNet]
  set leaf_faults {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$net eq $clock_net || $driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend leaf_faults "[$inst getName]/CLK on '[net_name [$inst findITerm CLK]]'"
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      lappend leaf_faults "[$inst getName]/CLK on [$net getName], which clocks no other register"
    }
  }
  verdict leaf [expr {[llength $leaf_faults] == 0 && [llength $flops] > 0}] \
    "[llength $leaf_faults] of [llength $flops] spare flops off a leaf net of the tree [lrange $leaf_faults 0 2]"
}

# group centres, and those of the groups that keep a free cell of every kind
set centres {}
set complete_centres {}
set incomplete {}
dict for {group insts} $groups {
  set x0 ""
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $group]
  lappend centres $centre
  set free [dict create]
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $used $name] && ($connections eq "" || ![dict exists $wired $name])} {
      dict set free [[$inst getMaster] getName] 1
    }
  }
  set complete 1
  foreach kind [dict keys $planned] {
    if {![dict exists $free $kind]} {
      set complete 0
    }
  }
  if {$complete} {
    lappend complete_centres $centre
  } else {
    lappend incomplete spare_$group
  }
}

# Distance from every standard cell's centre to the nearest complete group's
# centre. Used spares are cells of the design now, so they are measured too.
set worst 0.0
set worst_cell ""
set cells 0
if {[llength $complete_centres] > 0} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre $complete_centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [format "%s at (%.1f, %.1f)" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
}
set worst_um [expr {$worst / $dbu}]
set reach_passed [expr {$cells > 0 && [llength $complete_centres] > 0 && $worst_um <= $spare_reach}]
if {$connections eq ""} {
  figure reach_um [format %.1f $worst_um]
  verdict reach $reach_passed \
    [format "largest distance from a standard cell to a group %.1f um (at most %.1f), %s, over %d cells" $worst_um $spare_reach $worst_cell $cells]
} else {
  figure complete_groups [llength $complete_centres]
  figure reach_um [format %.1f $worst_um]
  verdict reach $reach_passed \
    [format "largest distance from a standard cell to a group that keeps a free cell of every kind %.1f um (at most %.1f), %s, over %d cells and %d of %d groups (the list gives %s um), incomplete %s" \
      $worst_um $spare_reach $worst_cell $cells [llength $complete_centres] $group_count \
      [expr {$listed_reach eq "" ? "none" : $listed_reach}] [expr {[llength $incomplete] > 0 ? [join $incomplete ", "] : "none"}]]
}

# a group inside the middle 80% of each unit's registers
foreach unit $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "*$unit.*" [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $xs]
  if {$count < 10} {
    verdict unit_$unit 0 "$count registers of $unit found"
    continue
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set x0 [lindex $xs [expr {$count / 10}]]
  set x1 [lindex $xs [expr {($count * 9) / 10}]]
  set y0 [lindex $ys [expr {$count / 10}]]
  set y1 [lindex $ys [expr {($count * 9) / 10}]]
  set inside {}
  foreach centre $centres {
    lassign $centre x y group
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend inside spare_$group
    }
  }
  verdict unit_$unit [expr {[llength $inside] > 0}] [format "groups %s inside the region of %s's %d registers, x %.1f to %.1f, y %.1f to %.1f um" \
    [expr {[llength $inside] > 0 ? [join $inside ", "] : "none"}] $unit $count [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y0 / $dbu}] [expr {$y1 / $dbu}]]
}

finish
