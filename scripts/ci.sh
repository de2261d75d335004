#!/bin/bash
# landing checks: sign-off front end, flow through global placement, early sign-off, own checks on that database
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
export CHECK_DB=build/global_place/lesath_sync.odb
FRONT_END_CORES=${FRONT_END_CORES:-6}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# each step logs to a file of its own and leaves its verdict beside it, since
# the steps run in parallel lanes
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$LOGS/$name.result"
  else
    echo "FAILED $((SECONDS - start))" > "$LOGS/$name.result"
  fi
}

verdict() {
  tail -1 "$1" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

front_end() {
  signoff run signoff/lesath_sync.toml -j "$FRONT_END_CORES" --only lock,design,bench,mutants,coverage
}

global_placement() {
  make global-place THREADS="$THREADS"
}

early() {
  signoff run signoff/lesath_sync.toml --early "$CHECK_DB"
}

# cells in the macro halos are judged only on a legalized placement, by make signoff
floorplan_targets() {
  make check-floorplan UNLEGALIZED=1 && make check-floorplan-fault UNLEGALIZED=1
}

# the release 1.1 runs' vectors, regenerated from the model, and the fault
# on one changed word
vectors() {
  make vectors-check && make vectors-check-fault
}

four_state() {
  make -C tests/xcheck xcheck && make -C tests/xcheck xcheck-fault
}

# the clock tree script must fail on a design whose clocks have no tree.
# the scan flush is left to make signoff, since Verilator takes over 30 GB on
# the full netlist.
clock_tree_fault() {
  make clock-tree-fault && make clock-tree-loadless-fault
}

# the models of a placed design carry no clock tree, so only the planted
# faults are judged here
model_faults() {
  make liberty-check-fault stack-fault stack-shift-fault DB="$CHECK_DB"
}

# the chip-level route trial on the placed design's abstract, whose pins and
# obstructions are laid as the final one's, and its planted off-track pin
chip_trial() {
  make chip-trial chip-trial-fault DB="$CHECK_DB"
}

# sign-off verdicts
# signoff prints its verdict on the last line and exits 0 on an open item too
front_end_verdict() {
  verdict "$LOGS/front_end.log"
}

early_verdict() {
  verdict "$LOGS/early.log"
}

# lanes
# the front end needs no build results, so it runs beside synthesis and
# placement. Once the placed database is there, the early sign-off runs beside
# the own checks, which share make's stamps and so run one after another.
front_lane() {
  step front_end front_end
  step four_state four_state
  step vectors vectors
}

placement_lane() {
  step global_placement global_placement
  if grep -q '^passed' "$LOGS/global_placement.result"; then
    step early early &
    { step floorplan_targets floorplan_targets
      step clock_tree_fault clock_tree_fault
      step model_faults model_faults
      step chip_trial chip_trial; } &
    wait
  fi
}

start=$SECONDS
front_lane &
placement_lane &
wait

# report in a fixed order
passed=0
failed=0
failures=()
for name in front_end global_placement early floorplan_targets four_state vectors clock_tree_fault model_faults chip_trial; do
  echo "=== $name"
  [ -f "$LOGS/$name.log" ] && cat "$LOGS/$name.log"
  result="FAILED (not run)"
  if [ -f "$LOGS/$name.result" ]; then
    read -r outcome seconds < "$LOGS/$name.result"
    result="$outcome in $seconds s"
  fi
  if [[ $result == passed* ]]; then
    case $name in
      front_end) front_end_verdict || result="FAILED (verdict)" ;;
      early) early_verdict || result="FAILED (verdict)" ;;
    esac
  fi
  echo "=== $name $result"
  if [[ $result == passed* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
