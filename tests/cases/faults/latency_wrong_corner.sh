# deliberate test bug: a corner that the hand-off does not serve
check=clock_latency
expect='FAIL  corner'
export CORNER=tt DEF="$PLACED_DEF"
