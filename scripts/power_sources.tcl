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

# A couple's bump stands over the couple where its pad covers the most
# straps of its net, because a pad over one strap alone starves the macros.
proc couple_x {block net layer x0 x1 pad} {
  set centres {}
  foreach box [straps $block $net $layer] {
    lappend centres [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  }
  set centres [lsort -real -unique $centres]
  set middle [expr {($x0 + $x1) / 2.0}]
  set candidates [list $middle]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    lappend candidates [expr {($left + $right) / 2.0}]
  }
  set best ""
  foreach x $candidates {
    if {$x < $x0 || $x > $x1} continue
    set covered [llength [lmap centre $centres { expr {abs($centre - $x) <= $pad / 2 ? 1 : [continue]} }]]
    set key [list $covered [expr {-abs($x - $middle)}]]
    if {$best eq "" || [lindex $key 0] > [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] > [lindex $best 1])} {
      set best [list {*}$key $x]
    }
  }
  return [lindex $best 2]
}

set couple_sites {}
foreach {west east} $macros {
  set x0 [lindex $west 0]
  set x1 [lindex $east 2]
  set y0 [expr {[lindex $west 1] / $dbu}]
  set y1 [expr {[lindex $west 3] / $dbu}]
  set pad [expr {$bump_size * $dbu}]
  lappend couple_sites VDD [list [expr {[couple_x $block VDD $layer $x0 $x1 $pad] / $dbu}] [expr {$y0 + ($y1 - $y0) / 4}]]
  lappend couple_sites VSS [list [expr {[couple_x $block VSS $layer $x0 $x1 $pad] / $dbu}] [expr {$y0 + 3 * ($y1 - $y0) / 4}]]
}

# A grid bump of either net within half a pitch of a couple's bump gives way
# to it, because the two pads could not both be placed.
set clearance [expr {$pitch / 2}]
set dropped 0
dict for {net points} $sites {
  set kept {}
  foreach site $points {
    set clear 1
    foreach {couple_net couple_site} $couple_sites {
      if {hypot([lindex $site 0] - [lindex $couple_site 0], [lindex $site 1] - [lindex $couple_site 1]) < $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend kept $site
    } else {
      incr dropped
    }
  }
  dict set sites $net $kept
}
foreach {net site} $couple_sites {
  dict lappend sites $net $site
}
figure grid_bumps_dropped $dropped

# nearest pair of bumps, either net
set nearest ""
set every [concat [dict get $sites VDD] [dict get $sites VSS]]
for {set i 0} {$i < [llength $every]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $every]} {incr j} {
    set distance [expr {hypot([lindex $every $i 0] - [lindex $every $j 0], [lindex $every $i 1] - [lindex $every $j 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
}
figure nearest_bumps_um [format %.1f $nearest]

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
set config [setting SIGNOFF_TOML signoff/cpr.toml]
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
