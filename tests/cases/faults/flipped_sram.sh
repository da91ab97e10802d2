# deliberate test bug: SRAM 1 turned to R0, so its pins face away from its channel
check=check_floorplan
expect='FAIL  macro_orientation'
sed -E '/g_pair\\\[1\\\]\..*fakeregfile_128x64/ s/\) FN ;$/) N ;/' "$PLACED_DEF" > "$work/flipped_sram.def"
export DEF="$work/flipped_sram.def" SETTINGS=flow/settings.tcl
