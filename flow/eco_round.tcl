set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
source $flow_dir/libraries.tcl
source $flow_dir/eco_insert.tcl
source $flow_dir/eco_clock.tcl
set_thread_count $threads
# INPUT      swapped database, or the previous round's, its extraction beside it
# OUTPUT     the stage's database, written here when the round has nothing to do
# PRE_ROUTE  the round's database before detailed routing, written when it has

read_db $::env(INPUT)
read_corners {slow SS typical TT fast FF}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]

set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# extracted wires
# the threshold swaps left every wire as routed, so their stage's extraction
# still holds. The round writes its own extraction over this copy at its end.
set spef [file rootname $::env(OUTPUT)].spef
file copy -force [file rootname $::env(INPUT)].spef $spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/lesath_sync.sdc
set_propagated_clock [all_clocks]
report_stage before

# cells added on the routed database
# what the swaps leave (clock pins over their slew limit at TT, signal slew,
# hold under the margin) needs new cells, and so a round of legalization and
# incremental routing. The round runs only when something is left. A clock
# split delays the pins it takes, so it is kept for pins within 2 ps of the
# 60 ps limit, on the extraction that sign-off also reads.
set clock_slew_limit 58.0
set clock_split_buffer BUFx6f_ASAP7_75t_SL
set hold_delay_cell HB4xp67_ASAP7_75t_L
set setup_guard 25.0
# a round takes every path under this setup slack at SS on the extraction that
# the previous round's route left, because a rerouted net can come back slower.
# A stage whose wire takes more than its cell and runs further than the repeat
# distance gets a repeater rather than a stronger driver.
set eco_setup_floor 6.0
set eco_repeat_distance 50.0
set slew_buffer_cell BUFx12f_ASAP7_75t_L
set ::eco_spef $spef
# a tree buffer input over 85 ps at SS marks a branch wire long enough to
# delay its subtree, and gets a repeater of the tree's cell halfway along
set clock_branch_slew_limit 85.0
set clock_branch_buffer BUFx12f_ASAP7_75t_SL
set branch_misses [dict size [eco_clock_branch_misses clk slow $clock_branch_slew_limit]]
set clock_misses [eco_clock_slew_misses typical $clock_slew_limit]
set slew_misses [dict size [dict merge [eco_margin_pins max_slew $eco_slew_margin {slow typical fast}] \
  [eco_margin_pins max_capacitance $eco_slew_margin {slow typical fast}]]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
set setup_misses [llength [eco_setup_misses $eco_setup_floor]]
puts "eco: $branch_misses clock tree nets with a buffer input over $clock_branch_slew_limit ps at SS,\
  $clock_misses clock pins over $clock_slew_limit ps at TT, $slew_misses pins within $eco_slew_margin% of a slew\
  or capacitance limit,\
  $hold_misses hold endpoints under $hold_margin ps, $setup_misses setup endpoints under $eco_setup_floor ps"
if {$branch_misses + $clock_misses + $slew_misses + $hold_misses + $setup_misses > 0} {
  eco_open $spef {slow typical fast}
  eco_split_clock_branches clk slow $clock_branch_slew_limit $clock_branch_buffer
  eco_split_clock_leaves typical $clock_slew_limit $clock_split_buffer
  eco_repair_slew $eco_slew_margin
  eco_repair_hold $hold_margin $hold_delay_cell $setup_guard
  # the resizer's estimates put the type-map SRAM data pins about 10 ps better
  # than the extraction at FF, so the extraction is read again over every net
  # that kept its pins and the delay-cell pass runs once more on it
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  eco_hold_delay_cells $hold_margin $hold_delay_cell $setup_guard
  eco_slew_on_extraction $eco_slew_margin {slow typical fast} $slew_buffer_cell
  eco_setup_on_extraction $eco_setup_floor {slow typical fast} $slew_buffer_cell $eco_repeat_distance
  eco_remove_loadless_buffers
  # the round's routing, refill, extraction and closing reports run in
  # sessions of their own (flow/eco_finish.tcl) from this database
  eco_prepare_route $reports
  write_db $::env(PRE_ROUTE)
  puts "eco: pre-route database written to $::env(PRE_ROUTE)"
} else {
  eco_report_slew {slow typical fast} $reports
  report_stage after
  write_db $::env(OUTPUT)
}
