# deliberate test bug: the placed database, before the clock tree, in place of the final one
check=clock_latency
expect='FAIL  tree'
export DEF="$PLACED_DEF" SPEF=/dev/null
