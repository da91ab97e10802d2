# deliberate test bug: lane_data[5] moved west to two M5 tracks from lane_data[4]
check=check_floorplan
expect='FAIL  pin_pitch'
awk 'FNR == NR {
       if ($2 == "lane_data[4]" && $4 == "NET") { found = 1 }
       else if (found && $1 == "+" && $2 == "FIXED") { x = $4; found = 0 }
       next
     }
     $2 == "lane_data[5]" && $4 == "NET" { moving = 1 }
     moving && $1 == "+" && $2 == "FIXED" { $4 = x + 96; moving = 0; moved = 1 }
     { print }
     END { exit !moved }' "$PLACED_DEF" "$PLACED_DEF" > "$work/crowded_lane_pin.def" || exit 2
export DEF="$work/crowded_lane_pin.def" SETTINGS=flow/settings.tcl
