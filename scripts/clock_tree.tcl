set check clock_tree
source scripts/common.tcl

set insertion_limit 350.0
set skew_limit 80.0
set block [read_layout [setting DEF build/flow/6_cts.def]]

# a tree is there once the clock port drives a few buffers instead of the registers
set loads [llength [[[$block findBTerm clk] getNet] getITerms]]
verdict tree [expr {$loads <= 4}] "the clock port's net has $loads loads"
if {$loads > 4} {
  finish
}

read_slow_corner
set parasitics [read_parasitics [setting SPEF ""]]
set ::clock_tree_built 1
read_sdc [need_file [setting SDC constraints/cpr_func.sdc]]
set_propagated_clock [all_clocks]
with_output_to_variable worst { report_worst_slack -max }
puts "clock_tree: SS, late arrivals with the sign-off derates, parasitics $parasitics"

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Latency counts from the clk pin, so the outside driver is left out. Flops
# set the skew, and the register files' clock pins count for insertion only.
set entry [late_arrival [sta::get_port_pin [get_ports clk]]]
set flops {}
set macros {}
set unclocked {}
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        lappend sinks [sta::find_pin "[get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
foreach pin [lsort -unique $sinks] {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set latency [expr {$arrival - $entry}]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set macros [get_full_name $pin] $latency
  } else {
    dict set flops [get_full_name $pin] $latency
  }
}
verdict clocked [expr {[llength $unclocked] == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] flops and [dict size $macros] register file clock pins reached, [llength $unclocked] not [lrange $unclocked 0 3]"
if {[dict size $flops] == 0} {
  finish
}

set ranked [lsort -real -stride 2 -index 1 $flops]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
set insertion $latest
set insertion_pin $latest_pin
foreach {pin latency} $macros {
  if {$latency > $insertion} {
    set insertion $latency
    set insertion_pin $pin
  }
}
set skew [expr {$latest - $earliest}]

figure clock_insertion_ps [format %.1f $insertion]
figure clock_skew_ps [format %.1f $skew]
figure clock_earliest_ps [format %.1f $earliest]
if {[dict size $macros]} {
  set macro_times [lsort -real [dict values $macros]]
  figure register_file_clock_ps [format %.1f-%.1f [lindex $macro_times 0] [lindex $macro_times end]]
}
verdict insertion [expr {$insertion <= $insertion_limit}] \
  [format "%.1f ps at %s (at most %.0f)" $insertion $insertion_pin $insertion_limit]
verdict skew [expr {$skew <= $skew_limit}] \
  [format "%.1f ps, from %.1f at %s to %.1f at %s (at most %.0f)" $skew $earliest $earliest_pin $latest $latest_pin $skew_limit]

finish
