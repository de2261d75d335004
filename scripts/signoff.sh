#!/bin/bash
# every result rebuilt from the checkout, the machine's sign-off in full, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

final=build/final/lesath_sync.odb
LOGS=build/signoff_steps
rm -rf "$LOGS"
mkdir -p "$LOGS"

flow_start=$(date +%s)
make final || { echo "the flow did not reach the final database"; exit 1; }

# wall time of each flow stage, from the time its product was written; a
# product older than this run was taken from the cache
previous=$flow_start
{
  echo "flow stages of this run (wall time from the previous stage's end, or from the start for the first)"
  for stage in synth/lesath_sync.v floorplan/lesath_sync.odb global_place/lesath_sync.odb place/lesath_sync.odb \
      cts/lesath_sync.odb grt/lesath_sync.odb route/lesath_sync.odb eco_swap/lesath_sync.odb eco/lesath_sync.odb \
      final/lesath_sync.odb final/lesath_sync.gds; do
    written=$(stat -c %Y "build/$stage")
    if [ "$written" -lt "$flow_start" ]; then
      printf '  %-30s cached\n' "$stage"
    else
      printf '  %-30s %6d s\n' "$stage" $((written - previous))
      previous=$written
    fi
  done
  printf '  %-30s %6d s\n' "make final" $(($(date +%s) - flow_start))
} | tee "$LOGS/stage_times.txt"

# checksums of each stage's product and of the ECO rounds' databases, to find
# the first stage at which two builds part
{
  echo "stage products of this run (md5), on $(nproc) cores of $(grep -m1 'model name' /proc/cpuinfo | cut -d: -f2- | sed 's/^ *//')"
  echo "vector units: $(grep -o -w -E 'avx512f|avx2' /proc/cpuinfo | sort -u | tr '\n' ' ')"
  echo "openroad $(openroad -version 2>/dev/null | head -1), yosys $(yosys -V 2>/dev/null | head -1)"
  echo "threads: $(grep -h -m1 'ORD-0030' build/global_place/global_place.log build/route/detail_route.log 2>/dev/null | tr '\n' ' ')"
  ( cd build && md5sum synth/lesath_sync.v floorplan/lesath_sync.odb global_place/lesath_sync.odb place/lesath_sync.odb \
      cts/lesath_sync.odb grt/lesath_sync.odb route/lesath_sync.odb eco_swap/lesath_sync.odb \
      $(ls eco/round*/pre_route*.odb eco/round*/lesath_sync.odb eco/round*/lesath_sync.spef 2>/dev/null) \
      eco/lesath_sync.odb final/lesath_sync.odb )
} | tee "$LOGS/stage_checksums.txt"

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

full_signoff() {
  signoff run signoff/lesath_sync.toml --record
  tail -1 "$LOGS/signoff.log" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

# the three corners' models are written side by side, each in a session of its own
views() {
  make -j 3 views
}

# lanes
# the sign-off reads only the final database and its own extraction, so it
# runs beside the views and the checks on them. The scan flush takes over
# 30 GB in Verilator, so it runs alone once both lanes are done.
signoff_lane() {
  step signoff full_signoff
}

check_lane() {
  step views views
  step views_record make views-record
  step views_compare_fault make views-compare-fault
  step chip_trial make chip-trial
  step chip_trial_fault make chip-trial-fault
  step liberty_check make -j 3 liberty-check
  step lef_gds make lef-gds-check
  step lef_gds_fault make lef-gds-check-fault
  step stack make stack
  step floorplan_targets make check-floorplan CHECK_DB=$final
  step clock_tree make clock-tree
  step clock_tree_insertion_fault make clock-tree-insertion-fault
  step slvt_share make slvt-share
  step four_state make -C tests/xcheck xcheck
}

start=$SECONDS
signoff_lane &
check_lane &
wait
step scan_flush make scan-flush DB=$final

# report in a fixed order
passed=0
failed=0
failures=()
for name in signoff views views_record views_compare_fault chip_trial chip_trial_fault floorplan_targets clock_tree clock_tree_insertion_fault scan_flush liberty_check lef_gds lef_gds_fault stack slvt_share four_state; do
  echo "=== $name"
  [ -f "$LOGS/$name.log" ] && cat "$LOGS/$name.log"
  result="FAILED (not run)"
  if [ -f "$LOGS/$name.result" ]; then
    read -r outcome seconds < "$LOGS/$name.result"
    result="$outcome in $seconds s"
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
