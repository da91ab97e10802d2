set check class_timing
source scripts/common.tcl

set block [read_layout [setting DEF build/flow/final.def]]
read_slow_corner
set parasitics [read_parasitics [setting SPEF ""]]
# the tree is built once the clock port drives a few buffers instead of the registers
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 4}]
read_sdc [need_file [setting SDC constraints/cpr_func.sdc]]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "class_timing: setup at SS, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clock, parasitics $parasitics"

proc registers {pattern} {
  return [get_cells -quiet $pattern -filter "ref_name =~ *DF*"]
}

proc data_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
}

# the worst setup path of a class, from its launching registers to its capturing ones
proc class_slack {name from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    verdict $name 0 "[llength $from] launching and [llength $to] capturing registers"
    return
  }
  set ends [find_timing_paths -path_delay max -from $from -to [data_pins $to] -group_path_count 1]
  if {[llength $ends] == 0} {
    verdict $name 0 "no path from [llength $from] to [llength $to] registers"
    return
  }
  set end [lindex $ends 0]
  set path [$end path]
  set start ""
  foreach pin [$path pins] {
    if {[regexp {/QN?$} [get_full_name $pin]]} {
      set start [get_full_name [$pin instance]]
    }
  }
  set stop [get_full_name [[$end pin] instance]]
  set slack [expr {[$end slack] * 1e12}]
  figure ${name}_setup_slack_ps [format %.1f $slack]
  verdict $name [expr {$slack >= 0}] [format "worst setup slack %.1f ps, %s to %s" $slack $start $stop]
}

# half sums: the five columns of each half into its sum register
set columns [registers {*g_pair*.u_column.*column_sum_q*}]
class_slack half_sums $columns [registers {*u_combine.west_q* *u_combine.east_q*}]

# configuration bus: the front end's write registers into every column, tracker and register file
set front_end [registers *u_cfg.*]
class_slack config_bus $front_end [registers {*g_pair*.* *g_sub*.* *u_regs.*}]

# broadcasts along the north band: the centre into the quarter-point registers, and those into the trackers
set centre [registers {*u_loop.* *u_gain.*}]
set quarter [registers *u_bcast_*]
class_slack broadcast_in $centre $quarter
class_slack broadcast_out $quarter [registers *g_sub*.u_tracker.*]

finish
