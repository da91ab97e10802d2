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
set occupied [lmap {couple_net couple_site} $couple_sites { set couple_site }]
proc clear_of {site others clearance} {
  foreach other $others {
    if {hypot([lindex $site 0] - [lindex $other 0], [lindex $site 1] - [lindex $other 1]) < $clearance} {
      return 0
    }
  }
  return 1
}

# each grid site with the site that its bump takes, empty where it is left out
set grid [dict create VDD {} VSS {}]
dict for {net points} $sites {
  foreach site $points {
    if {[clear_of $site $occupied $clearance]} {
      dict lappend grid $net [list $site $site]
    } else {
      dict lappend grid $net [list $site {}]
    }
  }
}
dict for {net entries} $grid {
  foreach entry $entries {
    if {[lindex $entry 1] ne ""} {
      lappend occupied [lindex $entry 1]
    }
  }
}

# feed points of a pad centred at (x, y) um, one on each strap that it covers
proc feed_points {boxes x y} {
  set half [expr {$::bump_size / 2 * $::dbu}]
  set cx [expr {$x * $::dbu}]
  set cy [expr {$y * $::dbu}]
  set points {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 < $cx - $half || $x0 > $cx + $half || $y1 < $cy - $half || $y0 > $cy + $half} continue
    set fx [expr {min(max($cx, $x0), $x1) / $::dbu}]
    set fy [expr {min(max($cy, $y0), $y1) / $::dbu}]
    lappend points [format {["%s", %.3f, %.3f]} $::layer $fx $fy]
  }
  return $points
}

# The estimators and multipliers of the columns stand north of the SRAM row
# and reach about a bump pitch above it, so this band holds exactly one grid
# row of each net. Where the couples' clearance takes every bump of a net's
# row there (VSS at five couples), those bumps move north along their strap
# columns in 1 um steps to the first site that clears every other bump by the
# clearance and still covers a strap of the net. North is away from the couple
# bumps over the SRAMs, and the M9 straps run north, so the pad keeps its
# straps. DISPLACE_BUMPS=0 drops them as the clearance alone would.
set band_low [expr {[tcl::mathfunc::max {*}[lmap box $macros { lindex $box 3 }]] / $dbu}]
set band_high [expr {$band_low + $pitch}]
proc in_band {site} {
  return [expr {[lindex $site 1] >= $::band_low && [lindex $site 1] < $::band_high}]
}
set step 1.0
dict for {net entries} $grid {
  set covered [lmap entry $entries { expr {[lindex $entry 1] ne "" && [in_band [lindex $entry 1]] ? 1 : [continue]} }]
  if {[llength $covered] || ![setting DISPLACE_BUMPS 1]} continue
  set boxes [straps $block $net $layer]
  set moved {}
  foreach entry $entries {
    lassign $entry site taken
    if {$taken eq "" && [in_band $site]} {
      lassign $site x y
      for {set y [expr {$y + $step}]} {$y < $band_high} {set y [expr {$y + $step}]} {
        if {[clear_of [list $x $y] $occupied $clearance] && [llength [feed_points $boxes $x $y]]} {
          set taken [list $x $y]
          lappend occupied $taken
          break
        }
      }
    }
    lappend moved [list $site $taken]
  }
  dict set grid $net $moved
}

proc point {site} {
  return [format "(%.2f, %.2f)" {*}$site]
}
set sites [dict create VDD {} VSS {}]
set dropped 0
set displaced {}
dict for {net entries} $grid {
  set left_out {}
  set moves {}
  foreach entry $entries {
    lassign $entry site taken
    if {$taken eq ""} {
      lappend left_out [point $site]
      incr dropped
      continue
    }
    if {$taken ne $site} {
      lappend moves "[point $site] to [point $taken]"
      lappend displaced $taken
    }
    dict lappend sites $net $taken
  }
  figure dropped_$net [expr {[llength $left_out] ? [join $left_out] : "none"}]
  figure displaced_$net [expr {[llength $moves] ? [join $moves ", "] : "none"}]
}
foreach {net site} $couple_sites {
  dict lappend sites $net $site
}
figure grid_bumps_dropped $dropped
figure grid_bumps_displaced [llength $displaced]
dict for {net points} $sites {
  figure sites_$net [join [lmap site $points { point $site }]]
}

# nearest pair of bumps, either net, and the nearest bump to each displaced one
set nearest ""
set every {}
dict for {net points} $sites {
  foreach site $points {
    lappend every [list $net $site]
  }
}
for {set i 0} {$i < [llength $every]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $every]} {incr j} {
    set distance [expr {hypot([lindex $every $i 1 0] - [lindex $every $j 1 0], [lindex $every $i 1 1] - [lindex $every $j 1 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set pair [list [lindex $every $i] [lindex $every $j]]
    }
  }
}
figure nearest_bumps_um [format %.1f $nearest]
set moved_nearest ""
foreach site $displaced {
  foreach other $every {
    if {[lindex $other 1] eq $site} continue
    set distance [expr {hypot([lindex $site 0] - [lindex $other 1 0], [lindex $site 1] - [lindex $other 1 1])}]
    if {$moved_nearest eq "" || $distance < $moved_nearest} {
      set moved_nearest $distance
    }
  }
}
if {$moved_nearest ne ""} {
  figure displaced_nearest_um [format %.1f $moved_nearest]
}
verdict spacing [expr {$nearest >= $bump_size && ($moved_nearest eq "" || $moved_nearest >= $clearance)}] \
  [format "nearest two bumps %.1f um apart, %s %s and %s %s, against the %.0f um pad%s" $nearest \
    [lindex $pair 0 0] [point [lindex $pair 0 1]] [lindex $pair 1 0] [point [lindex $pair 1 1]] $bump_size \
    [expr {$moved_nearest eq "" ? "" : [format ", displaced bumps %.1f um or more from any other (clearance %.0f)" $moved_nearest $clearance]}]]

set lines {}
dict for {net points} $sites {
  set boxes [straps $block $net $layer]
  set feeds {}
  set bare {}
  foreach site $points {
    set points_here [feed_points $boxes {*}$site]
    if {![llength $points_here]} {
      lappend bare [format "(%.1f, %.1f)" {*}$site]
    }
    lappend feeds {*}$points_here
  }
  verdict straps_$net [expr {[llength $boxes] > 0 && [llength $bare] == 0}] \
    "[llength $points] bumps on [llength $boxes] $layer straps, [llength $bare] over no strap [lrange $bare 0 3]"
  set band [llength [lmap site $points { expr {[in_band $site] ? 1 : [continue]} }]]
  verdict column_band_$net [expr {$band > 0}] \
    [format "%d of %d %s bumps over the column band, y %.2f to %.2f um" $band [llength $points] $net $band_low $band_high]
  figure bumps_$net [llength $points]
  figure band_bumps_$net $band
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
