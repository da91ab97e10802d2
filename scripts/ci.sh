#!/bin/bash
# Every step runs, whatever failed before it. A step whose input a failed step
# should have made fails too, and the last line counts both.
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"

placed_def=build/flow/4_global_place.def
placed_netlist=build/flow/4_global_place.v

passed=0
failed=0
results=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    results+=("PASS  $name ($((SECONDS - start)) s)")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name ($((SECONDS - start)) s), log $log_dir/$name.log")
  fi
  tail -n 25 "$log_dir/$name.log"
}

needs() {
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "$file is missing"
      return 1
    fi
  done
}

equivalence() {
  needs "$placed_netlist" && make equivalence NETLIST="$placed_netlist"
}

early_signoff() {
  needs "$placed_def" && signoff run signoff/cpr.toml --early "$placed_def" --out build/signoff-early
}

floorplan() {
  needs "$placed_def" && make check-floorplan PLACED_DEF="$placed_def"
}

scan_shift() {
  needs "$placed_netlist" && make scan-shift SCAN_NETLIST="$placed_netlist"
}

scan_shift_fault() {
  needs "$placed_netlist" && make scan-shift-fault SCAN_NETLIST="$placed_netlist"
}

# the clock tree's skew fault needs a tree, which CI doesn't build
faults() {
  echo "not run here: tests/cases/faults/skewed_leaf.sh, which needs a clock tree"
  needs "$placed_def" && FAULTS="$(ls tests/cases/faults/*.sh | grep -v skewed_leaf)" make check-faults PLACED_DEF="$placed_def"
}

# sources: lock, design, bench, coverage and mutants
step signoff-sources signoff run signoff/cpr.toml --only lock,design,bench,coverage,mutants -j "${THREADS:-8}" --out build/signoff-ci

# flow through global placement, and its netlist proved equal to the RTL
step flow make ci-flow
step equivalence equivalence

# constraints and taps on the placed design
step signoff-early early_signoff

# own checks
step check-floorplan floorplan
step check-faults faults

# four-state runs of the bench and scan shift through every chain, each also
# seen to fail on its bad input
step four-state make four-state
step four-state-fault make four-state-fault
step scan-shift scan_shift
step scan-shift-fault scan_shift_fault

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed" | tee "$log_dir/summary"
[ "$failed" -eq 0 ]
