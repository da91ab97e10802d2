# deliberate test bug: the half sums' registers taken out of timing by a false path, so the class has no path to report
check=class_timing
expect='FAIL  half_sums'
{ cat constraints/cpr_func.sdc; echo 'set_false_path -to [get_pins -of_objects [get_cells {*u_combine.west_q* *u_combine.east_q*}] -filter "name == D"]'; } > "$work/class_unconstrained.sdc"
export DEF="$PLACED_DEF" SDC="$work/class_unconstrained.sdc" SPEF= TOP
