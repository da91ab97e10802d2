set top $env(TOP)
set out $env(SYNTH_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

# slow corner, lvt ahead of rvt, sram last
foreach vt {LVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library in $lib_dir, found [llength $found]"
    }
    read_liberty $found
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# cells kept out of the netlist
# The platform bars the *xp* and *x1p* sizes, and scan flops come only from the scan swap.
# DFFHQx4, DFFLQx4 and the latches have no scan twin, and a falling-edge flop would need a lockup in the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*}

# Each constant output gets a tie cell of its own, so the scan stitch can drop the tie on scan_out.
set_tie_cells -per_port

set_thread_count $env(THREADS)

set_reset_inputs rst_n
# the twelve-subcarrier top takes its count as a parameter, the sixteen-subcarrier top sets its own
set parameters {}
foreach parameter $env(TOP_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)

# registers as written
# Sign-off's rtl check pairs registers by name, so none are merged, inverted or moved.
# Retiming stays off, which holds theta_q, freq_q and acc_q where the text puts them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# one or more constraint files, read in order
foreach sdc_file $env(SDC_FILE) {
  read_sdc -read_dir $env(SDC_READ_DIR) $sdc_file
}

# a goal other than the default only where the configuration names one
set goal {}
if {[info exists env(SYNTH_GOAL)] && $env(SYNTH_GOAL) ne ""} {
  set goal [list -goal $env(SYNTH_GOAL)]
}
synthesize -effort $env(SYNTH_EFFORT) {*}$goal -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt

# loop registers, each group by itself
set file [open $out/timing_loop.txt w]
close $file
foreach pattern {*u_loop*theta_q*/D *u_loop*freq_q*/D *u_tracker*acc_q*/D} {
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    error "no register pins match $pattern"
  }
  report_checks -path_count 1 -to $pins >> $out/timing_loop.txt
}

write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.txt

# cell classes
set classes {flops {DFF* SDF*} clock_gates ICG* buffers BUF* inverters INV* ties TIE* macros fakeregfile*}
set count [dict create total 0 logic 0]
foreach {class patterns} $classes {
  dict set count $class 0
}
set file [open $out/cell_counts.txt]
set listed 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+cells$} $line -> listed] || [regexp {^\s*$|^=== |^\s*Chip area } $line]} {
    continue
  }
  if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> number cell]} {
    error "unread line in $out/cell_counts.txt: $line"
  }
  set class logic
  foreach {name patterns} $classes {
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        set class $name
      }
    }
  }
  dict incr count $class $number
  dict incr count total $number
}
close $file
if {[dict get $count total] == 0 || [dict get $count total] != $listed} {
  error "read [dict get $count total] cells from $out/cell_counts.txt, which lists $listed"
}
set file [open $out/cell_summary.txt w]
puts $file "subcarriers $env(SUBCARRIERS)"
dict for {class number} $count {
  puts $file "$class $number"
}
close $file

# loop registers exactly as written
set expected [expr {48 + 24 * $env(SUBCARRIERS)}]
set kept 0
set file [open $out/registers.tsv]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {![regexp {u_loop\.(theta|freq)_q\[|u_tracker\.acc_q\[} [lindex $fields 0]]} {
    continue
  }
  if {[lindex $fields 1] ne "kept" || [lindex $fields 5] ne "-"} {
    error "loop register not kept as written: $line"
  }
  incr kept
}
close $file
if {$kept != $expected} {
  error "found $kept loop register bits kept as written, expected $expected"
}
