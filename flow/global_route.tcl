set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
source $flow_dir/libraries.tcl
set_thread_count $threads

# legalization reaches as far as in placement, since the pilot pair's channel
# can leave no free site within the default 500 sites and 100 rows (DPL-0036).
set legalizer_reach {1000 200}

read_db $::env(INPUT)
read_corners
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]

set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set block [ord::get_db_block]
set core [$block getCoreArea]

proc inside_core {bterm} {
  global core
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin [ord::microns_to_dbu 1.0]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# test mode port
# Case analysis keeps buffer_ports and repair_design off test_mode_n, whose
# wires break the slew limit, so it gets its buffer here and its repair below.
insert_buffer -net test_mode_n -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name test_mode_buffer \
  -location [inside_core [$block findBTerm test_mode_n]]
# south feedthrough tap back onto the port's net, ahead of the tree
set tap_input [[$block findInst feedthrough_tap_test_mode_n] findITerm A]
$tap_input disconnect
$tap_input connect [[$block findBTerm test_mode_n] getNet]

# feedthrough wires, a buffer beside either pin
set wires 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  if {[llength [$net getITerms]] > 0} {
    continue
  }
  set source {}
  foreach other [$net getBTerms] {
    if {[$other getIoType] eq "INPUT"} {
      set source $other
    }
  }
  if {$source eq {}} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name feedthrough_in \
    -location [inside_core $source]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name feedthrough_out \
    -location [inside_core $bterm]
  incr wires
}
puts "feedthrough wires buffered: $wires"
detailed_placement -max_displacement $legalizer_reach

# routing
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# constraints on routed wires
# Read once the wires are estimated, because the APB arcs' bound takes the
# reference register's arrival when the constraints are read.
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/lesath_sync.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on routed wires
unset_case_analysis [get_ports test_mode_n]
repair_design
set_case_analysis 0 [get_ports test_mode_n]
repair_timing -setup -skip_pin_swap -repair_tns 100
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement -max_displacement $legalizer_reach
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/antennas.rpt
write_db $::env(OUTPUT)

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
