# deliberate test bug: the die 60 um wider than its power grid, so two bump columns land on no strap
check=power_sources
expect='FAIL  straps_VDD'
awk '/^DIEAREA/ { $7 = $7 + 60000 } { print }' "$PLACED_DEF" > "$work/moved_outline.def"
export DEF="$work/moved_outline.def"
