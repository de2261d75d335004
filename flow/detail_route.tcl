set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set_thread_count $threads

read_db $::env(INPUT)
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set route_args [list -output_drc $reports/drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# antennas
# each repair reroutes the touched nets, so it is repeated until clean or
# the rounds run out.
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $::env(OUTPUT)
