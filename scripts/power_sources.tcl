set check power_sources
source scripts/common.tcl

# Bump sites are taken on a 50 um grid from the south-west corner of the die,
# VSS offset from VDD by half a pitch in x and y, plus a VDD and a VSS bump
# over each register file couple. Each bump feeds every M9 strap of its net
# that it covers, at the bump's centre line.
set pitch 50.0
set bump_size 16.0
set layer M9
set block [read_layout [setting DEF build/flow/final.def]]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]

# bump sites
set sites [dict create VDD {} VSS {}]
foreach {net offset} [list VDD [expr {$pitch / 2}] VSS $pitch] {
  for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
      dict lappend sites $net [list $x $y]
    }
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
verdict couples [expr {[llength $macros] > 0 && [llength $macros] % 2 == 0}] "[llength $macros] register files, taken west to east in couples"
foreach {west east} $macros {
  set x [expr {([lindex $west 0] + [lindex $east 2]) / 2.0 / $dbu}]
  set y0 [expr {[lindex $west 1] / $dbu}]
  set y1 [expr {[lindex $west 3] / $dbu}]
  dict lappend sites VDD [list $x [expr {$y0 + ($y1 - $y0) / 4}]]
  dict lappend sites VSS [list $x [expr {$y0 + 3 * ($y1 - $y0) / 4}]]
}

# straps of each net on the top layer
proc straps {block net layer} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set lines {}
dict for {net points} $sites {
  set boxes [straps $block $net $layer]
  set feeds {}
  set bare {}
  foreach site $points {
    lassign $site x y
    set half [expr {$bump_size / 2 * $dbu}]
    set cx [expr {$x * $dbu}]
    set cy [expr {$y * $dbu}]
    set covered 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 < $cx - $half || $x0 > $cx + $half || $y1 < $cy - $half || $y0 > $cy + $half} continue
      set fx [expr {min(max($cx, $x0), $x1) / $dbu}]
      set fy [expr {min(max($cy, $y0), $y1) / $dbu}]
      lappend feeds [format {["%s", %.3f, %.3f]} $layer $fx $fy]
      set covered 1
    }
    if {!$covered} {
      lappend bare [format "(%.1f, %.1f)" $x $y]
    }
  }
  verdict straps_$net [expr {[llength $boxes] > 0 && [llength $bare] == 0}] \
    "[llength $points] bumps on [llength $boxes] $layer straps, [llength $bare] over no strap [lrange $bare 0 3]"
  figure bumps_$net [llength $points]
  figure feed_points_$net [llength $feeds]
  lappend lines "sources.$net = \[[join $feeds {, }]\]"
}

# the configuration holds these lines, rewritten on request
set config signoff/cpr.toml
set handle [open [need_file $config]]
set text [read $handle]
close $handle
set stale [lmap line $lines { expr {[string first $line $text] < 0 ? [string trim [lindex [split $line =] 0]] : [continue]} }]
if {[llength $stale] && [setting UPDATE 0]} {
  foreach line $lines {
    set key [string trim [lindex [split $line =] 0]]
    regsub -line "^[string map {. \\.} $key] = .*\$" $text [string map {& \\& \\ \\\\} $line] text
  }
  set handle [open $config w]
  puts -nonewline $handle $text
  close $handle
  set stale {}
  puts "power_sources: rewrote the sources in $config"
}
verdict config [expr {[llength $stale] == 0}] \
  [format "%s for the %.3f x %.3f um outline%s" $config $width $height \
    [expr {[llength $stale] ? ", stale: [join $stale {, }] (make power-sources UPDATE=1)" : ""}]]

finish
