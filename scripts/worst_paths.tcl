set check worst_paths
source scripts/common.tcl

set corner [setting CORNER SS]
set kind [setting KIND setup]
set count [setting COUNT 10]

# the worst endpoints of sign-off's own timing table, one path each
set table [open [need_file [setting TIMING_TABLE build/signoff/cpr/timing/func/$corner/sta.tsv]]]
set delay [expr {$kind eq "setup" ? "max" : "min"}]
set rows {}
foreach line [split [read $table] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $delay && [lindex $fields 2] eq $kind} {
    lappend rows [list [lindex $fields 4] [lindex $fields 5]]
  }
}
close $table
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
if {[llength $rows] < $count} {
  verdict paths 0 "[llength $rows] $kind rows in the timing table, $count asked"
  finish
}

set block [read_layout [setting DEF build/flow/final.def]]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib] 0]
}
read_liberty $lib_dir/$sram_master.lib
set parasitics [read_parasitics [need_file [setting SPEF build/signoff/cpr/parasitics/$corner.spef]]]
set ::clock_tree_built 1
read_sdc [need_file [setting SDC constraints/cpr_func.sdc]]
set_propagated_clock [all_clocks]
puts "worst_paths: $corner, $kind, parasitics $parasitics"

# Each path is summed up by its depth in cells, the share of its data arrival
# spent in wires, and what starts and ends it (a port, an SRAM or a register).
proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
    return sram
  }
  return register
}

set rank 0
foreach row $rows {
  incr rank
  set table_slack [expr {1000 * [lindex $row 0]}]
  set pin [get_pins [string map {\[ \\[ \] \\]} [lindex $row 1]]]
  set end [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
  if {$end eq ""} {
    verdict paths 0 "no $kind path to [lindex $row 1]"
    finish
  }
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set cells 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port]} {
      set previous_pin [get_property $previous pin]
      set same [expr {![get_property $previous_pin is_port] && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]}]
      if {$same} {
        incr cells
      } else {
        set wire [expr {$wire + $arrival - [get_property $previous arrival]}]
      }
    }
    set previous $point
  }
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
  set start_kind [kind_of $start_pin]
  set end_kind [kind_of $end_pin]

  # what binds the path, in this order
  if {"port" in [list $start_kind $end_kind]} {
    set limit "port budget"
  } elseif {"sram" in [list $start_kind $end_kind]} {
    set limit SRAM
  } elseif {[string match */SI [get_full_name $end_pin]]} {
    set limit "scan link"
  } elseif {$share > 25.0} {
    set limit wire
  } else {
    set limit "logic depth"
  }
  puts [format "worst_paths %2d %s sign-off %.1f ps, here %.1f ps, from %s (%s) to %s (%s), %d cells, data %.1f ps, wires %.1f ps (%.0f%%), limited by %s" \
    $rank $kind $table_slack [get_property $end slack] [get_full_name $start_pin] $start_kind \
    [get_full_name $end_pin] $end_kind $cells $data $wire $share $limit]
}
verdict paths 1 "$count $kind paths at $corner"
finish
