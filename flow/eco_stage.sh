#!/bin/bash
# the ECO stage: the round's edits in one openroad session (flow/eco_round.tcl),
# which writes either the stage's database (nothing to do) or the database
# before detailed routing; then the route sessions (flow/eco_finish.tcl), each
# from that pre-route database. A session that stops on a pin without access
# point (DRT-1231) names the pin's nets and exits 3; the next session takes
# those nets' wires off and routes again, up to four sessions.
#   INPUT, OUTPUT, THREADS  as for the other stages
set -uo pipefail
: "${INPUT:?}" "${OUTPUT:?}" "${THREADS:?}"
dir=$(dirname "$OUTPUT")
pre=$dir/pre_route.odb
nets=$dir/access_nets.txt
sessions=4
mkdir -p "$dir"
rm -f "$OUTPUT" "$pre" "$nets" "$dir"/eco_route_*.log

openroad_run() {
  openroad -no_init -no_splash -threads "$THREADS" -exit "$@"
}

INPUT=$INPUT OUTPUT=$OUTPUT PRE_ROUTE=$pre openroad_run flow/eco_round.tcl 2>&1 | tee "$dir/eco.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "eco stage: the round's session failed with status $status"
  exit 1
fi
if [ ! -f "$pre" ]; then
  if [ -f "$OUTPUT" ]; then
    echo "eco stage: the round had nothing to route"
    exit 0
  fi
  echo "eco stage: the round wrote neither $pre nor $OUTPUT"
  exit 1
fi

for ((session = 1; session <= sessions; session++)); do
  PRE_ROUTE=$pre OUTPUT=$OUTPUT ACCESS_NETS=$nets openroad_run flow/eco_finish.tcl 2>&1 | tee "$dir/eco_route_$session.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    if [ ! -f "$OUTPUT" ]; then
      echo "eco stage: route session $session ended without $OUTPUT"
      exit 1
    fi
    echo "eco stage: routed in session $session"
    exit 0
  fi
  if [ "$status" -ne 3 ]; then
    echo "eco stage: route session $session failed with status $status"
    exit 1
  fi
  echo "eco stage: route session $session stopped on a pin without access point; nets taken off so far: $(tr '\n' ' ' < "$nets")"
done
echo "eco stage: $sessions route sessions stopped on pins without access point"
exit 1
