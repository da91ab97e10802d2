set check clock_latency
source scripts/common.tcl

# one corner a session, so that no arrival mixes the libraries of two corners
set corner [string tolower [setting CORNER ss]]
verdict corner [expr {$corner in {ss ff}}] "corner '$corner' (ss or ff)"
if {$corner ni {ss ff}} {
  finish
}

set block [read_layout [setting DEF build/flow/final.def]]
set spef [need_file [setting SPEF build/flow/final.spef]]
set sdc [need_file [setting SDC constraints/cpr_func.sdc]]

# a tree is there once the clock port drives a few buffers instead of the registers
set loads [llength [[[$block findBTerm clk] getNet] getITerms]]
verdict tree [expr {$loads <= 4}] "the clock port's net has $loads loads"
if {$loads > 4} {
  finish
}

# libraries of the corner, the register file by its typical view
set kit_corner [string toupper $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# a full timing update first, because get_property on a pin crashed the session before one
with_output_to_variable worst { report_worst_slack -max }
puts "clock_latency: $kit_corner, [file tail $sdc] with its driver, load and derates, parasitics from $spef"

# every net of the tree must come from the SPEF, not from a default
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted [regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
set bare_clock {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL" || [sta::is_clock $pin]} {
    lappend bare_clock $name
  }
}
verdict parasitics [expr {$counted && [llength $bare_clock] == 0}] \
  [expr {$counted ? "$unannotated unannotated drivers, [llength $bare_clock] of them on the clock [lrange $bare_clock 0 3]" : "no count in the annotation report"}]

# sinks: edge-triggered registers and the register files' clock pins, not the clock gates
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  # the register files count among the registers, and are taken below
  set gate [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend flops $pin
  }
}
set macros {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set name [get_full_name [sta::find_instance [$inst getName]]]
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && $pin ne "NULL" && [sta::is_clock $pin]} {
      lappend macros $pin
    }
  }
}

# Latency is taken midway between the early and the late arrival, as the
# sign-off's mean clock arrival is, so the 5% derates cancel. Early and late
# bounds are kept beside it.
set port [sta::get_port_pin [get_ports clk]]
set entry_early [get_property $port arrival_min_rise]
set entry_late [get_property $port arrival_max_rise]
set port_slew [get_property $port slew_max_rise]

proc measure {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
    }] || ![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      lappend ::unclocked [get_full_name $pin]
      continue
    }
    set early [expr {$early - $::entry_early}]
    set late [expr {$late - $::entry_late}]
    lappend found [list [get_full_name $pin] [expr {($early + $late) / 2}] $early $late [get_property $pin slew_max_rise]]
  }
  return $found
}

set unclocked {}
set flop_times [measure $flops]
set macro_times [measure $macros]
verdict clocked [expr {[llength $unclocked] == 0 && [llength $flop_times] > 0}] \
  "[llength $flop_times] registers and [llength $macro_times] register file clock pins reached, [llength $unclocked] not [lrange $unclocked 0 3]"
verdict register_files [expr {$macro_count > 0 && [llength $macro_times] == 2 * $macro_count}] \
  "[llength $macro_times] clock pins on $macro_count register files (two each)"
if {[llength $flop_times] == 0} {
  finish
}

proc column {rows index} {
  return [lmap row $rows { lindex $row $index }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set all_times [concat $flop_times $macro_times]
set latencies [column $all_times 1]
set ranked [lsort -real -index 1 $all_times]
set first [lindex $ranked 0]
set last [lindex $ranked end]
set slowest [lindex [lsort -real -index 4 $all_times] end]

figure clock_pin_slew_ps [format %.1f $port_slew]
figure latency_min_ps [format "%.1f at %s" [lindex $first 1] [lindex $first 0]]
figure latency_mean_ps [format %.1f [mean $latencies]]
figure latency_max_ps [format "%.1f at %s" [lindex $last 1] [lindex $last 0]]
set flop_latencies [lsort -real [column $flop_times 1]]
figure register_ps [format "%.1f-%.1f, mean %.1f" [lindex $flop_latencies 0] [lindex $flop_latencies end] [mean $flop_latencies]]
if {[llength $macro_times]} {
  set macro_latencies [lsort -real [column $macro_times 1]]
  figure register_file_ps [format %.1f-%.1f [lindex $macro_latencies 0] [lindex $macro_latencies end]]
}
figure early_min_ps [format %.1f [tcl::mathfunc::min {*}[column $all_times 2]]]
figure late_max_ps [format %.1f [tcl::mathfunc::max {*}[column $all_times 3]]]
figure sink_slew_mean_ps [format %.1f [mean [column $all_times 4]]]
figure sink_slew_max_ps [format "%.1f at %s" [lindex $slowest 4] [lindex $slowest 0]]

finish
