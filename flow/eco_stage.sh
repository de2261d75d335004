#!/bin/bash
# the ECO stage, in rounds. Each round's edits run in one openroad session
# (flow/eco_round.tcl), which writes either the round's database (nothing to
# repair) or its database before detailed routing; then the route sessions
# (flow/eco_finish.tcl), each from that pre-route database. A session that
# stops on a pin without access point (DRT-1231) names the pin's nets and exits
# 3; the next session takes those nets' wires off and routes again, up to four
# sessions. A round after a routed one judges that round on its own extraction
# and repairs what the routing moved (run 26: the first round's new nets, on
# estimates when it judged them, left SRAM data pins at +1.5 ps of hold at FF
# once routed); the stage ends with the first round that finds nothing to
# repair, or after three rounds with the last one's routed database.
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
