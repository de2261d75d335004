# ECO round route session
# A session that meets DRT-1231 adds the nets it names to ACCESS_NETS and exits
# with status 3, so that the next session strips their wires and starts again
# from the pre-route database.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
source $flow_dir/libraries.tcl
source $flow_dir/eco_insert.tcl
set_thread_count $threads

read_db $::env(PRE_ROUTE)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set spef [file rootname $::env(OUTPUT)].spef
set started [clock seconds]

# nets named by the earlier sessions
set access_names {}
if {[file exists $::env(ACCESS_NETS)]} {
  set file [open $::env(ACCESS_NETS)]
  set access_names [read $file]
  close $file
}
set access_nets {}
foreach name $access_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco finish: no net $name in the pre-route database"
  }
  lappend access_nets $net
}
eco_destroy_wires $access_nets
puts "eco finish: wires taken off [llength $access_nets] nets named by earlier route sessions: $access_names"

# detailed routing
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set route_args [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
# the error itself carries only its code, so the router's log is kept to find
# the pins it names
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  if {![string match *DRT-1231* $message]} {
    error "eco detailed route: $message"
  }
  set lines {}
  foreach line [split $route_log \n] {
    if {[string match *DRT-1231* $line]} {
      append lines $line \n
    }
  }
  set named {}
  foreach net [eco_nets_named $lines] {
    if {[lsearch -exact $access_names [$net getName]] < 0} {
      lappend named [$net getName]
    }
  }
  if {$named eq {}} {
    error "eco detailed route: DRT-1231 names no net that is not already taken off: $lines"
  }
  set file [open $::env(ACCESS_NETS) a]
  foreach name $named {
    puts $file [list $name]
  }
  close $file
  puts "eco finish: DRT-1231 on [llength $named] nets ($named); the next session takes their wires off"
  exit 3
}
read_corners {slow SS typical TT fast FF}
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/eco_antennas.rpt
set violations [detailed_route_num_drvs]
set routed [clock seconds]

filler_placement $fill_cells
global_connect
check_placement -verbose
eco_check_routing $violations

# extraction and the closing reports
# the constraints read the tree's arrivals when they are read (the port
# budgets' mean arrivals, the APB arcs' reference register), so the extraction
# is read first, as in the round's session and in sign-off.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
eco_extract $spef {slow typical fast}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/lesath_sync.sdc
set_propagated_clock [all_clocks]
eco_report_slew {slow typical fast} $reports
report_stage after
write_db $::env(OUTPUT)
puts [format "eco finish times in s: detailed route and antennas %d, fill, extraction and reports %d" \
  [expr {$routed - $started}] [expr {[clock seconds] - $routed}]]
