# deliberate test bug: one leaf of the clock tree driven by a hold buffer, which holds its registers back
check=clock_tree
expect='FAIL  skew'
sed -E 's/^(    - clkbuf_leaf_0_clk )BUF[A-Za-z0-9]+_ASAP7_75t_(L|R|SL) /\1HB4xp67_ASAP7_75t_R /' "$CTS_DEF" > "$work/skewed_leaf.def"
grep -q '^    - clkbuf_leaf_0_clk HB4xp67' "$work/skewed_leaf.def" || exit 2
export DEF="$work/skewed_leaf.def"
