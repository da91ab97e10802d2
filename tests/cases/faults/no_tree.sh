# deliberate test bug: a database without a clock tree, where the port drives every register
check=clock_tree
expect='FAIL  tree'
export DEF="$PLACED_DEF"
