# deliberate test bug: the SRAM row 7.02 um north, so that every VSS grid bump over the column band falls within 25 um of a couple bump, as at five couples, and those bumps left out instead of moved
check=power_sources
expect='FAIL  column_band_VSS'
awk '/ fakeregfile_128x64 \+ (FIXED|PLACED) / { $8 = $8 + 7020 } { print }' "$PLACED_DEF" > "$work/bare_column_band.def"
grep -q 'fakeregfile_128x64 + [A-Z]* ( [0-9]* 15660 )' "$work/bare_column_band.def" || exit 2
export DEF="$work/bare_column_band.def" DISPLACE_BUMPS=0
