#!/bin/bash
set -euo pipefail

: "${EQ_NETLIST:?}" "${EQ_DIR:?}" "${TOP:?}" "${RTL_FILES:?}" "${SUBCARRIERS:?}" "${PLATFORM_DIR:?}"
threads=${THREADS:-8}
budget=${EQ_BUDGET_S:-1800}
here=$(dirname "$(readlink -f "$0")")

if [ ! -s "$EQ_NETLIST" ]; then
  echo "eqcheck: no netlist at $EQ_NETLIST" >&2
  exit 1
fi

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$EQ_DIR"
work=$(readlink -f "$EQ_DIR")
netlist=$(readlink -f "$EQ_NETLIST")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libraries=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    found=("$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
      echo "eqcheck: expected one $group $vt SS library" >&2
      exit 1
    fi
    libraries+=("${found[0]}")
  done
done
libraries+=("$PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib")

# scan chains in the netlist
# The chains drive scan_out, which the RTL ties low, so it leaves both sides and scan_en is held at 0.
if grep -q '^ *SDFH' "$netlist"; then
  scan=1
  python3 "$here/drop_outputs.py" "$netlist" "$work/in/net.v" "$TOP" scan_out
  remove=(--remove-port scan_out)
else
  scan=0
  cp "$netlist" "$work/in/net.v"
  remove=()
fi

# A register of the change that stands in a spare cell takes its RTL register's
# name in the proof's copy, since eqcheck pairs registers by name or behaviour
# and finds no partner for a renamed one (EQ_REGISTER_MAP: lines of CELL NAME).
if [ -n "${EQ_REGISTER_MAP:-}" ]; then
  if [ ! -s "$EQ_REGISTER_MAP" ]; then
    echo "eqcheck: no register map at $EQ_REGISTER_MAP" >&2
    exit 1
  fi
  while read -r cell name; do
    [ -z "$cell" ] && continue
    if ! grep -q "^ *[A-Za-z0-9_]* $cell " "$work/in/net.v"; then
      echo "eqcheck: no cell $cell in $netlist for $name" >&2
      exit 1
    fi
    escaped=$(printf '%s' "$name" | sed 's/[$.[\]/\\&/g')
    sed -i "s/^\( *[A-Za-z0-9_]*\) $cell /\1 \\\\$escaped /" "$work/in/net.v"
    echo "eqcheck: $cell stands for $name"
  done < "$EQ_REGISTER_MAP"
fi

# a cleared flop whose clear and set are both tied high is a plain register
python3 "$here/tied_flops.py" "$work/in/net.v"

lib_args=()
for library in "${libraries[@]}"; do
  lib_args+=(--lib "$library")
done
read -r -a sources <<< "$RTL_FILES"
parameters=()
for parameter in ${TOP_PARAMETERS:-}; do
  parameters+=(-G "$parameter")
done
gatesyn ref --top "$TOP" "${lib_args[@]}" "${parameters[@]}" "${remove[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# unknowns in the reference
# dont_care would let an x of the reference match any value, so the proof runs
# free and an unknown fails the job unless allowed_findings.tsv gives its reason.
findings=$work/in/ref.findings
if [ ! -s "$findings" ]; then
  echo "eqcheck: no findings at $findings" >&2
  exit 1
fi
kinds='wire|memory|module|file|box|x|z|undriven|init|latch|async|full_case|parallel_case|case_equality|timing|checks|library|warning'
if grep -Evq "^($kinds) " "$findings"; then
  echo "eqcheck: unread lines in $findings:" >&2
  grep -Ev "^($kinds) " "$findings" >&2
  exit 1
fi

allowed=$here/allowed_findings.tsv
golden_x=free
unlisted=0
while IFS= read -r finding; do
  reason=
  if [ -f "$allowed" ]; then
    reason=$(awk -F '\t' -v finding="$finding" '$1 == finding && $2 != "" { print $2; exit }' "$allowed")
  fi
  if [ -z "$reason" ]; then
    echo "eqcheck: unknown in the reference, not listed: $finding" >&2
    unlisted=1
  else
    echo "eqcheck: listed unknown: $finding ($reason)"
    golden_x=dont_care
  fi
done < <(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$findings" || true)
if [ $unlisted -ne 0 ]; then
  echo "eqcheck: the reference holds unknowns that no line of $allowed allows" >&2
  exit 1
fi
echo "eqcheck: golden_x: $golden_x"

hints=
if [ -n "${EQ_STAGES:-}" ] && [ -d "$EQ_STAGES" ]; then
  cp -r "$EQ_STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ["
  separator=
  for library in "${libraries[@]}"; do
    printf "%s'%s'" "$separator" "$library"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  [ $scan -eq 1 ] && echo "constants: {scan_en: 0}"
  [ -n "$hints" ] && echo "$hints"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "eqcheck: $netlist is not proved equal to the RTL (exit $status)" >&2
  exit 1
fi
echo "eqcheck: $netlist equals the RTL"
