#!/bin/bash
# Each tests/cases/faults/NAME.sh builds a bad input and names the check and the
# verdict line that must catch it. A fault passes only when that check exits
# non-zero and prints that line.
cd "$(dirname "$0")/.."
PLACED_DEF=${PLACED_DEF:-build/flow/4_global_place.def}
CTS_DEF=${CTS_DEF:-build/flow/6_cts.def}
work=${CHECK_DIR:-build/checks}/faults
mkdir -p "$work"

caught=0
missed=0
for fault in ${FAULTS:-tests/cases/faults/*.sh}; do
  name=$(basename "$fault" .sh)
  log="$work/$name.log"
  rm -f "$log" "$work/$name.check" "$work/$name.expect"
  (
    export PLACED_DEF CTS_DEF work
    source "$fault" || exit 2
    echo "$check" > "$work/$name.check"
    echo "$expect" > "$work/$name.expect"
    openroad -no_init -no_splash -exit "scripts/$check.tcl" > "$log" 2>&1
  )
  status=$?
  expect=$(cat "$work/$name.expect" 2>/dev/null)
  check=$(cat "$work/$name.check" 2>/dev/null)
  if [ "$status" -eq 1 ] && [ -n "$expect" ] && grep -q "^$expect" "$log"; then
    echo "CAUGHT $name: $check printed '$(grep -m1 "^$expect" "$log" | cut -c1-120)'"
    caught=$((caught + 1))
  else
    echo "MISSED $name: $check exited $status without '$expect' (see $log)"
    missed=$((missed + 1))
  fi
done

echo "faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
