set check vt_mix
source scripts/common.tcl

set block [read_layout [setting DEF build/flow/6_final.def]]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# logic cells only: taps, fill, decap and macros carry no function
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
verdict cells [expr {$total > 0 && [llength $unknown] == 0}] \
  "$total logic cells, [llength $unknown] of no known threshold [lrange [lsort -unique $unknown] 0 4]"
if {$total == 0} {
  finish
}

foreach flavour {L R SL} {
  set share [expr {100.0 * [dict get $counts $flavour] / $total}]
  set area_share [expr {100.0 * [dict get $areas $flavour] / $total_area}]
  figure cells_$flavour [dict get $counts $flavour]
  figure cells_${flavour}_pct [format %.1f $share]
  figure area_${flavour}_pct [format %.1f $area_share]
}

set slvt [expr {100.0 * [dict get $counts SL] / $total}]
verdict slvt_share [expr {$slvt <= 28.0}] [format "SLVT %.1f%% of cells (at most 28%%)" $slvt]

finish
