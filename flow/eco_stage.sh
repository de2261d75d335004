#!/bin/bash
# ECO stage in rounds
# A route session that stops on a pin without access point (DRT-1231) exits 3
# with the pin's nets listed, and the next session strips those nets' wires
# and routes again. The stage ends at the first round with nothing to repair,
# or after the third round.
#   INPUT, OUTPUT, THREADS  as for the other stages
set -uo pipefail
: "${INPUT:?}" "${OUTPUT:?}" "${THREADS:?}"
dir=$(dirname "$OUTPUT")
rounds=3
sessions=4
mkdir -p "$dir"
rm -rf "$OUTPUT" "${OUTPUT%.odb}.spef" "$dir"/round[0-9]*

openroad_run() {
  openroad -no_init -no_splash -threads "$THREADS" -exit "$@"
}

# copies a round's database and extraction to the stage's output
finish_stage() {
  cp "$1" "$OUTPUT" && cp "${1%.odb}.spef" "${OUTPUT%.odb}.spef"
}

input=$INPUT
for ((round = 1; round <= rounds; round++)); do
  work=$dir/round$round
  out=$work/lesath_sync.odb
  pre=$work/pre_route.odb
  nets=$work/access_nets.txt
  mkdir -p "$work"
  INPUT=$input OUTPUT=$out PRE_ROUTE=$pre openroad_run flow/eco_round.tcl 2>&1 | tee "$work/eco.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    echo "eco stage: round $round's session failed with status $status"
    exit 1
  fi
  if [ ! -f "$pre" ]; then
    if [ ! -f "$out" ]; then
      echo "eco stage: round $round wrote neither $pre nor $out"
      exit 1
    fi
    echo "eco stage: round $round found nothing to repair"
    finish_stage "$out" || exit 1
    exit 0
  fi

  routed=0
  for ((session = 1; session <= sessions; session++)); do
    PRE_ROUTE=$pre OUTPUT=$out ACCESS_NETS=$nets openroad_run flow/eco_finish.tcl 2>&1 | tee "$work/eco_route_$session.log"
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ]; then
      if [ ! -f "$out" ]; then
        echo "eco stage: round $round's route session $session ended without $out"
        exit 1
      fi
      echo "eco stage: round $round routed in session $session"
      routed=1
      break
    fi
    if [ "$status" -ne 3 ]; then
      echo "eco stage: round $round's route session $session failed with status $status"
      exit 1
    fi
    echo "eco stage: round $round's route session $session stopped on a pin without access point;" \
      "nets taken off so far: $(tr '\n' ' ' < "$nets")"
  done
  if [ "$routed" -eq 0 ]; then
    echo "eco stage: round $round's $sessions route sessions stopped on pins without access point"
    exit 1
  fi
  input=$out
done
echo "eco stage: round $rounds still made repairs; its routed database is the stage's result"
finish_stage "$input"
