# deliberate test bug: a two-cycle path into the loop phase register
check=loop_timing
expect='FAIL  exceptions'
export DEF="$PLACED_DEF" SDC=tests/cases/faults/loop_multicycle.sdc
