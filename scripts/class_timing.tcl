set check class_timing
source scripts/common.tcl

set block [read_layout [setting DEF build/flow/final.def]]
read_slow_corner
set parasitics [read_parasitics [setting SPEF ""]]
set ::clock_tree_built 1
read_sdc [need_file [setting SDC constraints/cpr_func.sdc]]
set_propagated_clock [all_clocks]
puts "class_timing: setup at SS, parasitics $parasitics"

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
  figure ${name}_setup_slack_ps [format %.1f [expr {[$end slack] * 1e12}]]
  verdict $name 1 [format "worst setup slack %.1f ps, %s to %s" [expr {[$end slack] * 1e12}] $start $stop]
}

# half sums: the five columns of each half into its sum register
set columns [registers {u_core.g_pair*.u_column.*column_sum_q*}]
class_slack half_sums $columns [registers {u_core.u_combine.west_q* u_core.u_combine.east_q*}]

# configuration bus: the front end's write registers into every column, tracker and register file
set front_end [registers u_core.u_cfg.*]
class_slack config_bus $front_end [registers {u_core.g_pair*.* u_core.g_sub*.* u_core.u_regs.*}]

# broadcasts along the north band: the centre into the quarter-point registers, and those into the trackers
set centre [registers {u_core.u_loop.* u_core.u_gain.*}]
set quarter [registers u_core.u_bcast_*]
class_slack broadcast_in $centre $quarter
class_slack broadcast_out $quarter [registers u_core.g_sub*.u_tracker.*]

finish
