set session $::env(SESSION)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner [dict get {ss SS ff FF} $corner]

# flat block from the hand-off netlist and SPEF, or one instance of the timing model
if {$session in {flat standin}} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_verilog $handoff_dir/$::env(TOP).v
  link_design $::env(TOP)
  read_spef $handoff_dir/$::env(TOP).spef
} else {
  # the outside driver is a kit cell, so its library is read beside the model
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  read_liberty $handoff_dir/$::env(TOP)_$corner.lib
  read_verilog $::env(WRAPPER)
  link_design cpr_wrapper
}

# The integrator has no sign-off installation, so a file that the SDC
# sources fails the load, even where it exists on this machine.
rename source source_file
proc source {args} {
  if {[file normalize [lindex $args end]] ne [file normalize $::env(SDC)]} {
    error "the SDC sources [lindex $args end]"
  }
  uplevel 1 [list source_file {*}$args]
}
read_sdc $::env(SDC)
rename source {}
rename source_file source
puts "session $session $corner [file tail $::env(SDC)]"

# endpoints and port delays
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops
}
set unconstrained {}
set section ""
foreach line [split $setup_report \n] {
  if {[string trim $line] eq ""} continue
  puts "check_setup $line"
  if {[string match "Warning: There*unconstrained endpoint*" $line]} {
    set section endpoints
  } elseif {![string match "  *" $line]} {
    set section ""
  } elseif {$section eq "endpoints"} {
    lappend unconstrained [string trim $line]
  }
}
puts "check_setup end"

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so in shift mode the registers behind such a gate neither launch
# nor capture. Each unconstrained endpoint is traced to its gate, or printed
# as unexplained.
set gated {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set vertex [lindex [[get_pins $name/GCLK] vertices] 0]
  if {[sta::vertex_worst_arrival_path_rf $vertex rise max] ne "NULL"} continue
  set enable [sta::pin_sim_logic_value [get_pins $name/SE]]
  set front [get_pins $name/GCLK]
  set registers 0
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          dict set gated [get_full_name $cell] $name
          incr registers
        }
      }
    }
    set front $next
  }
  puts "gate $name SE=$enable passes no rising edge to $registers registers"
}
foreach endpoint $unconstrained {
  set cell [file dirname $endpoint]
  set launcher ""
  # an output port is traced from the net of its own name
  set pin [get_pins -quiet $endpoint]
  set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets -quiet $endpoint]}]
  while {$launcher eq "" && [llength $net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set driver_cell [get_cells -of_objects $driver]
    if {[regexp {^(BUF|INV|HB)} [get_property $driver_cell ref_name]]} {
      set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
    } else {
      set launcher [get_full_name $driver_cell]
    }
  }
  if {[dict exists $gated $cell]} {
    puts "unconstrained $endpoint capture [dict get $gated $cell]"
  } elseif {[dict exists $gated $launcher]} {
    puts "unconstrained $endpoint launch [dict get $gated $launcher]"
  } else {
    puts "unconstrained $endpoint unexplained"
  }
}

# endpoints of the shift session, timed again with scan_en free
if {$session eq "standin"} {
  set handle [open $::env(ENDPOINTS)]
  set endpoints [split [string trim [read $handle]] \n]
  close $handle
  foreach endpoint $endpoints {
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} {
      set object [get_ports -quiet $endpoint]
    }
    if {![llength $object]} {
      puts "standin $endpoint missing"
      continue
    }
    set slacks {}
    foreach side {max min} {
      set path [find_timing_paths -to $object -path_delay $side -group_path_count 1]
      if {[llength $path]} {
        lappend slacks [format %.2f [get_property $path slack]]
      } else {
        lappend slacks none
      }
    }
    puts "standin $endpoint setup [lindex $slacks 0] hold [lindex $slacks 1]"
  }
}

# worst slack of each port group, inputs and outputs together
proc worst_path {side ports} {
  set worst {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  foreach {option objects} [list -from $inputs -to $outputs] {
    if {![llength $objects]} continue
    foreach end [find_timing_paths $option $objects -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set points [get_property $end points]
        set worst [list $slack [get_full_name [get_property [lindex $points 0] pin]] \
          [get_full_name [get_property [lindex $points end] pin]]]
      }
    }
  }
  return $worst
}

foreach {group ports} {lane lane_* phase phase_* cfg cfg_* scan scan_*} {
  foreach {side check} {max setup min hold} {
    set worst [worst_path $side $ports]
    if {$worst eq ""} {
      puts "slack $group $check none"
    } else {
      puts "slack $group $check [format %.2f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]"
    }
  }
}

# reset bound
set bound [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1]
if {[llength $bound] && [$bound is_path_delay]} {
  set end [get_full_name [get_property [lindex [get_property $bound points] end] pin]]
  puts "reset bound [format %.2f [get_property $bound slack]] $end"
} else {
  puts "reset bound none"
}

# the clock arrival that port budgets count from, on the flat block
if {$session eq "flat"} {
  set handle [open $::env(SDC)]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
  close $handle
  puts "reference count [llength $references]"
  foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      lappend arrivals [format %.2f [sta::time_sta_ui [$path arrival]]]
    }
    puts "reference $name [join $arrivals { }]"
  }
}

# the clock latency that the model presents at its clock pin
if {$session eq "model"} {
  with_output_to_variable latency_report {
    report_clock_latency -include_internal_latency -clock core_clk -digits 2
  }
  foreach line [split $latency_report \n] {
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+internal clock latency\s*$} $line -> early late]} {
      puts "internal latency $early $late"
      break
    }
  }
}
puts "session end"
