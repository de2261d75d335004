# detailed routing of a pre-route database (scripts/eco_replica.tcl) in a
# session of its own
#   IN    pre-route database
#   WORK  folder for the markers and the routed or stopped database
#   NETS  nets whose wires are taken off first (optional)
source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(IN)
set block [ord::get_db_block]
if {[info exists ::env(NETS)]} {
  foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "wires off $name"
    }
  }
}
set_thread_count $threads
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
file mkdir $::env(WORK)
if {[catch {detailed_route -output_drc $::env(WORK)/drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
  puts "route stopped: $message"
  write_db $::env(WORK)/stopped.odb
  exit 1
}
puts "violations [detailed_route_num_drvs]"
write_db $::env(WORK)/routed.odb
