# Each own check prints one line an item. A row of signoff/pending whose key
# (SCRIPT.ITEM, * allowed) matches a failing item makes it open, and a row
# under which nothing fails is itself a failure, as in sign-off.

set tally [dict create passed 0 failed 0 open 0]
set pending {}
set pending_used {}

if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    if {[string first : $key] >= 0} continue
    if {[lindex [split $key .] 0] ne $check} continue
    dict set pending $key $reason
  }
  close $handle
}

proc verdict {item passed text} {
  set row ""
  foreach key [dict keys $::pending] {
    if {[string match $key $::check.$item]} {
      set row $key
      break
    }
  }
  if {$row ne "" && !$passed} {
    dict set ::pending_used $row 1
    dict incr ::tally open
    puts "OPEN  $item: $text (pending: [dict get $::pending $row])"
  } elseif {$passed} {
    dict incr ::tally passed
    puts "PASS  $item: $text"
  } else {
    dict incr ::tally failed
    puts "FAIL  $item: $text"
  }
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc finish {} {
  foreach key [dict keys $::pending] {
    if {![dict exists $::pending_used $key]} {
      verdict pending 0 "the row $key covers no failing item: remove it"
    }
  }
  dict with ::tally {
    puts "$::check: $passed items passed, $failed failed, $open open"
  }
  flush stdout
  exit [expr {[dict get $::tally failed] > 0}]
}

proc need_file {path} {
  if {![file exists $path]} {
    verdict input 0 "$path is missing"
    finish
  }
  return $path
}

# inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_master fakeregfile_128x64

# a placed design from its DEF, or a netlist where one is named
proc read_layout {def {netlist ""}} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform_dir/lef/$::sram_master.lef
  if {$netlist ne ""} {
    read_verilog [need_file $netlist]
    link_design [setting TOP cpr]
  } else {
    read_def [need_file $def]
  }
  return [ord::get_db_block]
}

# slow corner, all three thresholds, the register file by its typical view
proc read_slow_corner {} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/$::sram_master.lib
}

# extracted parasitics where a SPEF is given, else an estimate from placement
proc read_parasitics {spef} {
  if {$spef ne ""} {
    read_spef [need_file $spef]
    return "extracted ($spef)"
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "estimated from placement"
}
