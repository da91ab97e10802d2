# deliberate test bug: every LVT and RVT cell of the placed design swapped for its SLVT twin
check=vt_mix
expect='FAIL  slvt_share'
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' "$PLACED_DEF" > "$work/all_slvt.def"
export DEF="$work/all_slvt.def"
