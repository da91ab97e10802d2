source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage 5_place {tt}
file delete $report_dir/ir.figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# cells at a flat activity until the workload gives one, each SRAM at its budget
set_power_activity -global -activity $activity
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    lappend srams $inst
  }
}
with_output_to_variable power_log { report_power }
if {![regexp {\nTotal +\S+ +\S+ +\S+ +(\S+)} $power_log -> total] || ![regexp {\nMacro +\S+ +\S+ +\S+ +(\S+)} $power_log -> macro]} {
  error "no power totals"
}
figure ir cell_power_mw [format %.1f [expr {1e3 * ($total - $macro)}]]
figure ir sram_power_mw [format %.1f [expr {1e3 * $sram_power * [llength $srams]}]]

# Bumps: VDD and VSS on their own lattices, half a pitch apart, and a VDD and
# a VSS bump over each SRAM couple, as the sign-off feed points are laid out.
set die [$block getDieArea]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set bumps {}
set couples {}
foreach inst $srams {
  if {[$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  set x [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  lappend couples [list [expr {$x - $sram_width - 5}] [expr {$y0 - 5}] [expr {$x + $sram_width + 5}] [expr {$y1 + 5}]]
  lappend bumps VDD $x [expr {$y0 + ($y1 - $y0) / 4}] VSS $x [expr {$y0 + 3 * ($y1 - $y0) / 4}]
}
foreach {net offset} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  for {set x $offset} {$x < $die_x} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y < $die_y} {set y [expr {$y + $bump_pitch}]} {
      lappend bumps $net $x $y
    }
  }
}
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set file [open $report_dir/ir_$net.sources w]
  set count 0
  foreach {bump_net x y} $bumps {
    if {$bump_net ne $net} continue
    puts $file [format "%.2f,%.2f,%.1f,%.3f" $x $y $bump_size $volts]
    incr count
  }
  close $file
  figure ir ${net}_bumps $count
}

# worst drop on each rail, and within 5 um of each SRAM couple
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  with_output_to_variable log {
    analyze_power_grid -net $net -vsrc $report_dir/ir_$net.sources -voltage_file $report_dir/ir_$net.voltages.csv
  }
  set file [open $report_dir/ir_$net.rpt w]
  puts $file $log
  close $file
  if {![regexp {Worstcase IR drop: +([-\d.e]+) +V} $log -> drop]} {
    error "no worst drop in the analysis of $net"
  }
  figure ir ${net}_drop_mv [format %.2f [expr {1e3 * $drop}]]
  figure ir ${net}_drop_pct [format %.2f [expr {100.0 * $drop / $supply_volts}]]

  set worst [lrepeat [llength $couples] 0.0]
  set file [open $report_dir/ir_$net.voltages.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set index 0
    foreach box $couples {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lset worst $index [expr {max([lindex $worst $index], abs($volts - $voltage))}]
      }
      incr index
    }
  }
  close $file
  figure ir ${net}_couple_drop_mv [join [lmap value $worst { format %.2f [expr {1e3 * $value}] }] ,]
}
