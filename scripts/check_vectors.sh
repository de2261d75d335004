#!/bin/bash
# regenerate every run's vectors from the model in a scratch copy and compare
# them with the committed folders (or with COMMITTED, for the fault target)
set -uo pipefail
cd "$(dirname "$0")/.."
committed=${COMMITTED:-tests/cases}
work=${WORK:-build/vectors}
release_runs="workload core_reset apb_reset powerup commit map8k fullscale chain plc_loss reload short_symbol"

rm -rf "$work"
mkdir -p "$work/tests/cases"
ln -s "$PWD/model" "$PWD/rtl" "$work/"
cp tests/cases/generate.py "$work/tests/cases/"
python3 "$work/tests/cases/generate.py" > "$work/generate.log" 2>&1 || { cat "$work/generate.log"; echo "FAIL the generator stopped"; exit 1; }

failures=0
for run in $release_runs; do
  [ -d "$committed/$run" ] || { echo "FAIL release 1.1 run $run is not committed"; failures=$((failures + 1)); }
done
for folder in "$work"/tests/cases/*/; do
  run=$(basename "$folder")
  if [ ! -d "$committed/$run" ]; then
    echo "FAIL $run is written by the generator but not committed"
    failures=$((failures + 1))
  elif diff -r -q "$folder" "$committed/$run" > "$work/$run.diff"; then
    echo "pass $run: $(ls "$folder" | wc -l) files equal"
  else
    echo "FAIL $run differs:"
    cat "$work/$run.diff"
    failures=$((failures + 1))
  fi
done
for folder in "$committed"/*/; do
  run=$(basename "$folder")
  [ -d "$work/tests/cases/$run" ] || { echo "FAIL $run is committed but not written by the generator"; failures=$((failures + 1)); }
done

echo "vectors: $failures failures"
[ "$failures" -eq 0 ]
