set check loop_timing
source scripts/common.tcl

set netlist [setting NETLIST ""]
if {$netlist ne ""} {
  set block [read_layout "" $netlist]
  read_slow_corner
  set parasitics "none, from the netlist"
} else {
  set block [read_layout [setting DEF build/flow/6_final.def]]
  read_slow_corner
  set parasitics [read_parasitics [setting SPEF ""]]
}

set subcarriers [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {lane_valid\[*}]]

# the tree is built once the clock port drives a few buffers instead of the registers
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 4}]

# Every exception is recorded as the SDC declares it, so that one that reaches
# a loop register is found even where it does not bind the worst path.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::declared_$command
  proc ::$command {args} [format {
    lappend ::exceptions [list %1$s $args]
    tailcall ::declared_%1$s {*}$args
  } $command]
}
read_sdc [need_file [setting SDC constraints/cpr_func.sdc]]
set period [expr {[[sta::find_clock core_clk] period] * 1e12}]
puts "loop_timing: [format %.0f $period] ps at SS, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clock, parasitics $parasitics"

# loop registers by group: owner prefix, bit and D pin
set groups [list \
  theta *u_loop*theta_q* 1 \
  freq *u_loop*freq_q* 1 \
  acc *u_tracker*acc_q* $subcarriers]
set every_bit {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend every_bit $bit
}
set data_pins {}
foreach {group pattern owners} $groups {
  set bits {}
  foreach cell [get_cells -hierarchical $pattern] {
    if {![regexp {^S?DFF|^SDF} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {![regexp {^(.*)_q\[(\d+)\]} $name -> owner bit]} continue
    dict lappend bits $owner $bit
    set pin [get_pins -of_objects $cell -filter "name == D"]
    dict lappend data_pins $group [list $owner $name $pin]
  }
  set faults {}
  if {[dict size $bits] != $owners} {
    lappend faults "[dict size $bits] registers of $owners"
  }
  dict for {owner list} $bits {
    if {[lsort -integer $list] ne $every_bit} {
      lappend faults "$owner has bits [lsort -integer -unique $list]"
    }
  }
  verdict names_$group [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults ", "] : "$owners x 24 bits of $pattern kept by name"}]
}

# no retiming: each bit still reads its own register through its adder
foreach group [dict keys $data_pins] {
  set broken {}
  foreach entry [dict get $data_pins $group] {
    lassign $entry owner name pin
    set own 0
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
      if {[string first "${owner}_q\[" [get_full_name $cell]] == 0} {
        set own 1
        break
      }
    }
    if {!$own} {
      lappend broken $name
    }
  }
  verdict feedback_$group [expr {[llength $broken] == 0}] \
    "[llength $broken] bits whose D input no longer reads their own register [lrange $broken 0 3]"
}

# exceptions that reach a loop register
proc reach {objects} {
  set names {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Clock"} {
      return *
    }
    foreach pin [get_fanout -from $object -endpoints_only -flat] {
      dict set names [get_full_name $pin] 1
    }
  }
  return $names
}

set all_pins {}
foreach group [dict keys $data_pins] {
  foreach entry [dict get $data_pins $group] {
    lappend all_pins [get_full_name [lindex $entry 2]]
  }
}
set touching {}
foreach exception $exceptions {
  lassign $exception command words
  set hit $all_pins
  set bounded 0
  for {set i 0} {$i < [llength $words] - 1} {incr i} {
    if {![regexp {^-\w*(from|through|to)$} [lindex $words $i] -> kind]} continue
    incr i
    set value [lindex $words $i]
    set bounded 1
    if {$kind eq "to"} {
      set targets {}
      foreach object $value {
        set type [sta::object_type $object]
        if {$type eq "Clock"} {
          set targets *
          break
        } elseif {$type eq "Instance"} {
          foreach pin [get_pins -of_objects $object] { dict set targets [get_full_name $pin] 1 }
        } else {
          dict set targets [get_full_name $object] 1
        }
      }
    } else {
      set targets [reach $value]
    }
    if {$targets ne "*"} {
      set hit [lmap pin $hit { expr {[dict exists $targets $pin] ? $pin : [continue]} }]
    }
  }
  if {!$bounded || [llength $hit]} {
    lappend touching "$command [expr {$bounded ? [lindex $hit 0] : "on every path"}]"
  }
}
verdict exceptions [expr {[llength $touching] == 0}] \
  "[llength $exceptions] exceptions read, [llength $touching] reach a loop register [lrange $touching 0 2]"

# single-cycle setup at the clock's period
foreach group [dict keys $data_pins] {
  set worst 1e9
  set worst_name ""
  set faults {}
  foreach entry [dict get $data_pins $group] {
    lassign $entry owner name pin
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
      lappend faults "$name untimed"
      continue
    }
    set end [lindex $ends 0]
    if {[$end is_path_delay] || ![$end is_check]} {
      lappend faults "$name bound by an exception"
    }
    set edge [expr {([$end data_required_time] + [$end margin] - [$end target_clk_delay]) * 1e12}]
    if {abs($edge - $period) > 100.0} {
      lappend faults [format "%s captured %.0f ps after launch" $name $edge]
    }
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < $worst} {
      set worst $slack
      set worst_name $name
    }
  }
  verdict single_cycle_$group [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] bits: [lrange $faults 0 2]" : "every bit captured one period after launch"}]
  figure ${group}_setup_slack_ps [format %.1f $worst]
  verdict slack_$group [expr {$worst >= 0.0}] [format "worst setup slack %.1f ps at %s" $worst $worst_name]
}

finish
