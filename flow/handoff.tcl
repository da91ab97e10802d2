source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

# one corner a session, or the fast view would take the slow clock-to-output
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set top $::env(TOP)
set spef $handoff_dir/$top.spef
file mkdir $handoff_dir
read_libraries [list $corner]
read_db $build_dir/final.odb

# The platform's rules have no process corners, so one extraction serves SS
# and FF alike. Cut resistances are those the database carries.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# plain constraints of one mode
# The project's SDC takes its port budgets from a helper of the sign-off
# installation, which the integrator does not have. It is read here on the
# built tree with parasitics, and each helper call is written out as the
# words it returned. The reference register is resolved at SS, where the
# budgets bind for setup. Sign-off resolves it again at each corner and may
# pick another register at FF, so the hand-off check prints the arrival of
# this one at both corners.
if {$step in {extract constraints}} {
  set mode $::env(MODE)
  set project_sdc $::env(MODE_SDC)
  set ::clock_tree_built 1
  read_sdc $project_sdc

  set words {}
  set lines [list "# written by flow/handoff.tcl from $project_sdc on the final layout at $corner"]
  set source [open $project_sdc]
  foreach line [split [read $source] \n] {
    set text [string trim $line]
    if {[regexp {^source\s+\S*sdc\.tcl$} $text]} {
      lappend lines "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
      set resolved [at_mean_arrival $clock]
      if {[lsearch -exact $resolved -reference_pin] < 0} {
        error "at_mean_arrival $clock named no reference register: $resolved"
      }
      set pin [get_full_name [lindex $resolved [expr {[lsearch -exact $resolved -reference_pin] + 1}]]]
      puts "reference register of $clock at $corner in mode $mode: $pin"
      dict set words $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
    } elseif {[regexp {^set\s+(\w+)\s+(\[get_ports\s+[^]]*\])$} $text -> name ports]} {
      dict set words $name $ports
    } else {
      set start 0
      while {[regexp -indices -start $start {(\{\*\})?\$(\w+)} $line span - word]} {
        set name [string range $line {*}$word]
        if {![dict exists $words $name]} {
          error "$project_sdc: no value for \$$name in '$text'"
        }
        set value [dict get $words $name]
        set line [string replace $line {*}$span $value]
        set start [expr {[lindex $span 0] + [string length $value]}]
      }
      if {[regexp {^(source|proc|set|foreach|if)\s} $text]} {
        error "$project_sdc: '$text' is no SDC command"
      }
      lappend lines $line
    }
  }
  close $source

  set target [open $handoff_dir/${top}_$mode.sdc w]
  puts $target [string trimright [join $lines \n]]
  close $target

  # The model's constraints leave out the outside driver, because the timing
  # model would count the clock port's driver into every arc. The model has no
  # inside pins, so an exception that ends at one starts from its port alone.
  if {$mode eq "func"} {
    set model_lines {}
    foreach line $lines {
      if {![string match set_driving_cell* [string trim $line]]} {
        regsub {\s+-to\s+\[get_pins\s+\{[^\}]*\}\]} $line "" line
        lappend model_lines $line
      }
    }
    set target [open $handoff_dir/${top}_func_model.sdc w]
    puts $target [string trimright [join $model_lines \n]]
    close $target
  }
}

# timing model and abstract
if {$step eq "model"} {
  # the layout tool's own settings for the model (tools/), without which no
  # model is written
  if {![info exists ::env(TIMING_MODEL_HOOK)] || ![file readable $::env(TIMING_MODEL_HOOK)]} {
    error "no timing model hook: TIMING_MODEL_HOOK is unset or unreadable"
  }
  source $::env(TIMING_MODEL_HOOK)
  read_sdc $handoff_dir/${top}_func_model.sdc
  write_timing_model -corner $corner -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  }
}
