source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
load_stage 8_route {ss ff}
set_propagated_clock [all_clocks]
file delete $report_dir/final.figures

# every gap in the rows filled, taps kept
filler_placement $fill_cells
global_connect
check_placement
report_cells final

# the database and DEF go out before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_setup final
report_hold final
report_clock_tree final
