# the ECO round of flow/eco_round.tcl up to its detailed route, on a swapped
# database, with the database written where the round would route it
#   INPUT    swapped database (build/eco_swap/lesath_sync.odb), with its SPEF beside it
#   OUTPUT   the round's output path, under a scratch folder (its SPEF copy goes there)
#   PREROUTE the database to write before detailed routing
# Used to route the round's database in fresh sessions (scripts/eco_route_fresh.tcl).
file mkdir [file dirname $::env(OUTPUT)]
rename detailed_route flow_detailed_route
proc detailed_route {args} {
  write_db $::env(PREROUTE)
  puts "pre-route database written to $::env(PREROUTE)"
  exit 0
}
source [file dirname [info script]]/../flow/eco_round.tcl
