source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

# one corner a session, or the fast view would take the slow clock-to-output
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_libraries [list $corner]
read_db $build_dir/final.odb

# The model's constraints are the functional ones without the outside driver,
# which would otherwise be counted into every arc of the model.
set source [open $::env(MODEL_SDC)]
set model_sdc $handoff_dir/[file rootname [file tail $::env(MODEL_SDC)]]_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/cpr_$corner.spef
read_spef $handoff_dir/cpr_$corner.spef
write_timing_model -corner $corner -library_name cpr_$corner $handoff_dir/cpr_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/cpr.lef
}
