#!/bin/bash
set -uo pipefail
build=${1:-build}
steps=$build/signoff_steps
for file in "$steps/stage_times.txt" "$steps/signoff.log"; do
  [ -f "$file" ] || { echo "run_excerpts: no $file" >&2; exit 1; }
done

echo "## stage times (scripts/signoff.sh)"
cat "$steps/stage_times.txt"

echo
echo "## stage checksums (scripts/signoff.sh)"
if [ -f "$steps/stage_checksums.txt" ]; then
  cat "$steps/stage_checksums.txt"
else
  echo "no $steps/stage_checksums.txt"
fi

echo
echo "## ECO stage"
for log in $(ls "$build"/eco_swap/eco.log "$build"/eco/eco.log "$build"/eco/eco_route_*.log "$build"/eco/round*/eco.log "$build"/eco/round*/eco_route_*.log 2>/dev/null); do
  echo "# ${log#$build/}"
  grep -h "^eco: \|^eco hold round\|^eco clock split\|^eco stage\|^eco finish\|^eco setup round\|DRT-1231\]\|^worst slack\|DRT-0267" "$log" \
    | cut -c1-220
done

echo
echo "## sign-off verdicts (build/signoff_steps/signoff.log)"
grep -E "^(PASS|FAIL|N/A|OPEN)|^        fail|^SIGNOFF|^figures:" "$steps/signoff.log" | cut -c1-600

echo
echo "## worst slack per mode and corner in ns (build/signoff/lesath_sync/timing/MODE/CORNER/sta.tsv)"
for mode in func shift; do
  for corner in SS TT FF; do
    tsv=$build/signoff/lesath_sync/timing/$mode/$corner/sta.tsv
    if [ -f "$tsv" ]; then
      echo "$mode $corner $(grep -E '^worst' "$tsv" | tr '\t\n' '  ')"
    else
      echo "$mode $corner: no $tsv"
    fi
  done
done

echo
echo "## own steps (result files: verdict and seconds)"
for file in "$steps"/*.result; do
  echo "$(basename "$file" .result) $(cat "$file")"
done

section() {
  local title=$1 file=$2 pattern=$3
  echo
  echo "## $title"
  if [ -f "$file" ]; then
    grep -v WARNING "$file" | grep -E "$pattern"
  else
    echo "no $file"
  fi
}
section "make clock-tree" "$steps/clock_tree.log" "^(clk|insertion|sram|FAIL|ok|west|east|north|south|clock tree)"
section "make lef-gds-check" "$steps/lef_gds.log" "^(ok|FAIL|LEF)"
section "make chip-trial" "$steps/chip_trial.log" "^(ok|FAIL|chip trial)"
section "make stack (scan enable lines and verdicts)" "$steps/stack.log" \
  "^stack|worst (setup|hold)  *slack|scan_en_n|channel[0-4] to channel|worst step|failures"
section "make liberty-check" "$steps/liberty_check.log" "^liberty check at .* (passed|failed)|ports, .* compared"
section "make scan-flush" "$steps/scan_flush.log" "SCAN FLUSH|chain"
section "make slvt-share" "$steps/slvt_share.log" "SLVT"
section "make check-floorplan" "$steps/floorplan_targets.log" "^(ok|FAIL|floorplan)"
