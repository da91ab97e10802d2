#!/bin/bash
# Every step runs, whatever failed before it. A step whose input a failed step
# should have made fails too, and the last line counts both.
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"

# each configuration's placed design, from its own build folder
placed_def() {
  echo "$(build_of "$1")/flow/4_global_place.def"
}

placed_netlist() {
  echo "$(build_of "$1")/flow/4_global_place.v"
}

build_of() {
  case $1 in
    cpr) echo build ;;
    *) echo "build/$1" ;;
  esac
}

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
  needs "$(placed_netlist "$1")" && make equivalence CONFIG="$1" NETLIST="$(placed_netlist "$1")"
}

# constraints and taps on the placed design, or on the netlist given second
early_signoff() {
  local database=${2:-$(placed_def "$1")}
  needs "$database" && signoff run "signoff/$1.toml" --early "$database" -j "${THREADS:-8}" --out "$(build_of "$1")/signoff-early"
}

floorplan() {
  needs "$(placed_def "$1")" && make check-floorplan CONFIG="$1" PLACED_DEF="$(placed_def "$1")"
}

# the spare check reads the placed database, not its DEF
spares() {
  needs "$(build_of "$1")/flow/4_global_place.odb" && make check-spares CONFIG="$1" SPARE_STAGE=4_global_place
}

spare_faults() {
  needs "$(build_of "$1")/flow/4_global_place.odb" && make spare-faults CONFIG="$1" SPARE_STAGE=4_global_place
}

scan_shift() {
  needs "$(placed_netlist "$1")" && make scan-shift CONFIG="$1" SCAN_NETLIST="$(placed_netlist "$1")"
}

scan_shift_fault() {
  needs "$(placed_netlist "$1")" && make scan-shift-fault CONFIG="$1" SCAN_NETLIST="$(placed_netlist "$1")"
}

# the clock tree's skew fault needs a tree, which CI doesn't build
faults() {
  echo "not run here: tests/cases/faults/skewed_leaf.sh, which needs a clock tree"
  needs "$(placed_def "$1")" && FAULTS="$(ls tests/cases/faults/*.sh | grep -v skewed_leaf)" make check-faults CONFIG="$1" PLACED_DEF="$(placed_def "$1")"
}

# sources: lock, design, bench, coverage and mutants
step signoff-sources signoff run signoff/cpr.toml --only lock,design,bench,coverage,mutants -j "${THREADS:-8}" --out build/signoff-ci

# the sixteen-subcarrier configuration's sources: design and bench
step cpr16-sources signoff run signoff/cpr16.toml --only design,bench -j "${THREADS:-8}" --out build/cpr16/signoff-ci

# release 1.2's sources: ECO 1's patch applied to a copy of the frozen RTL,
# model and testbench, and the patched bench at sixteen subcarriers with its coverage
eco_sources() {
  make eco-source CONFIG=cpr16_eco1 && signoff run signoff/cpr16_eco1.toml --only design,bench,coverage -j "${THREADS:-8}" --out build/cpr16_eco1/signoff-ci
}
step cpr16-eco1-sources eco_sources

# release 1.2 is not placed here, so its constraints are judged on the
# synthesized patched netlist, where no taps are judged
step cpr16_eco1-synth make synth CONFIG=cpr16_eco1
step cpr16_eco1-signoff-early early_signoff cpr16_eco1 build/cpr16_eco1/synth/cpr16.v

# the 833 ps speed grade's sources: the same patched copy, and the locked bench
# on it at sixteen subcarriers
speed_grade_sources() {
  make eco-source CONFIG=cpr16_1200 && signoff run signoff/cpr16_1200.toml --only design,bench -j "${THREADS:-8}" --out build/cpr16_1200/signoff-ci
}
step cpr16_1200-sources speed_grade_sources

# each configuration's flow through global placement, its netlist proved
# equal to the RTL, its constraints and taps, and its floorplan targets
for config in cpr cpr16; do
  step "$config-flow" make ci-flow CONFIG="$config"
  step "$config-equivalence" equivalence "$config"
  step "$config-signoff-early" early_signoff "$config"
  step "$config-check-floorplan" floorplan "$config"
done

# the speed grade and its layout with spare cells: the flow through global
# placement, the netlist proved equal to the patched RTL, constraints and taps,
# the floorplan targets and the spare cells. The spare level is laid out from
# cpr16_1200's sources and netlist, so it comes second.
for config in cpr16_1200 cpr16_1200_spare; do
  step "$config-flow" make ci-flow CONFIG="$config"
  step "$config-equivalence" equivalence "$config"
  step "$config-signoff-early" early_signoff "$config"
  step "$config-check-floorplan" floorplan "$config"
  if [ "$config" = cpr16_1200_spare ]; then
    step "$config-check-spares" spares "$config"
    step "$config-spare-faults" spare_faults "$config"
  fi
done

# release 1.5's sources: ECO 2's patch after ECO 1's on a copy, the patched
# bench with its coverage, the resynthesized netlist proved equal to the
# patched RTL, and its constraints judged on that netlist. The change itself
# needs release 1.4's routed database, which CI does not build, so its
# mapping, reach and edit check run on the spare level's placed database.
eco2_sources() {
  make eco-source CONFIG=cpr16_1200_eco2 && signoff run signoff/cpr16_1200_eco2.toml --only design,bench,coverage -j "${THREADS:-8}" --out build/cpr16_1200_eco2/signoff-ci
}
step cpr16_1200_eco2-sources eco2_sources
step cpr16_1200_eco2-synth make synth CONFIG=cpr16_1200_eco2
step cpr16_1200_eco2-equivalence make equivalence CONFIG=cpr16_1200_eco2
step cpr16_1200_eco2-signoff-early early_signoff cpr16_1200_eco2 build/cpr16_1200_eco2/synth/cpr16.v
eco2_edit() {
  needs build/cpr16_1200_spare/flow/4_global_place.v build/cpr16_1200_spare/flow/4_global_place.def && make eco-edit CONFIG=cpr16_1200_eco2
}
step cpr16_1200_eco2-edit eco2_edit

# the twenty-subcarrier derivative: both patches on a copy, the locked bench
# and coverage at 20, synthesis, the flow through global placement with its
# netlist proved equal to the patched RTL, constraints and taps, the
# floorplan targets and the spare cells
cpr20_sources() {
  make eco-source CONFIG=cpr20 && signoff run signoff/cpr20.toml --only design,bench,coverage -j "${THREADS:-8}" --out build/cpr20/signoff-ci
}
step cpr20-sources cpr20_sources
step cpr20-synth make synth CONFIG=cpr20
step cpr20-flow make ci-flow CONFIG=cpr20
step cpr20-equivalence equivalence cpr20
step cpr20-signoff-early early_signoff cpr20
step cpr20-check-floorplan floorplan cpr20
step cpr20-check-spares spares cpr20

# ECO 3, the synchronised reset assertion, for releases 1.2 and 1.5: its
# patch after the release's own on a copy, the patched bench with its
# coverage, the resynthesized netlist proved equal to the patched RTL, its
# constraints judged on that netlist, and the reset check on it. The stage
# itself needs the released routed databases, which CI does not build.
eco3_sources() {
  make eco-source CONFIG="$1" && signoff run "signoff/$1.toml" --only design,bench,coverage -j "${THREADS:-8}" --out "build/$1/signoff-ci"
}
for config in cpr16_eco3 cpr16_1200_eco3; do
  step "$config-sources" eco3_sources "$config"
  step "$config-synth" make synth CONFIG="$config"
  step "$config-equivalence" make equivalence CONFIG="$config"
  step "$config-signoff-early" early_signoff "$config" "build/$config/synth/cpr16.v"
  step "$config-reset-check" make reset-check CONFIG="$config" RESET_NETLIST="build/$config/synth/cpr16.v"
done

# the reset check on cpr20's placed netlist, and its bad inputs on release
# 1.1's synthesized netlist, which keeps the cleared second stage
cpr20_reset_check() {
  needs "$(placed_netlist cpr20)" && make reset-check CONFIG=cpr20 RESET_NETLIST="$(placed_netlist cpr20)"
}
step cpr20-reset-check cpr20_reset_check
step reset-check-fault make reset-check-fault CONFIG=cpr20

# for each configuration, the own checks' bad inputs on its placed design,
# and four-state runs of the bench and scan shift through every chain, each
# also seen to fail on its bad input
for config in cpr cpr16; do
  step "$config-check-faults" faults "$config"
  step "$config-four-state" make four-state CONFIG="$config"
  step "$config-four-state-fault" make four-state-fault CONFIG="$config"
  step "$config-scan-shift" scan_shift "$config"
  step "$config-scan-shift-fault" scan_shift_fault "$config"
done

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed" | tee "$log_dir/summary"
[ "$failed" -eq 0 ]
