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
read_sdc $flow_dir/constraints/lesath_sync.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# the platform's clock wire estimate is an M1-like 51 ohm/um, while the tree is
# routed on M4 to M7.
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]

# srams off the macro tree
# the tree builder puts macro clock pins on a tree of their own with its own
# insertion. Each SRAM clock pin is taken off its net here and joins the
# nearest leaf of the register tree once that is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
if {[llength $sram_pins] != 4} {
  error "expected four SRAM clock pins, found [llength $sram_pins]"
}

# clock gates at their loads
# a gate that stays beside its enable logic puts a level of the tree builder's
# buffers between itself and its registers, so each gate is moved to the
# centre of its loads before the tree is built and legalized with the rest.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] [expr {$sum_y / $loads - [$master getHeight] / 2}]
  incr gates_moved
}
detailed_placement -max_displacement $legalizer_reach
puts "clock gates moved to their loads: $gates_moved"

# tree
# the tree builder joins the root at the northwest pins to the centre of an
# H-tree over the sinks, which gives the unloaded feeder, and balances the
# gated branches against the free ones level by level. Dummy loads are left
# out, since the tree builder finds no master for them with two corners
# loaded (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# srams onto the register tree
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# each SRAM clock pin gets a leaf of its own, driven by a copy of the nearest
# register leaf's driver placed beside it, so that two SRAM pins never load
# one register leaf
set sram_index 0
foreach entry $sram_pins {
  lassign $entry iterm net
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance 0
  foreach leaf [clock_leaves $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]] \
        || [string match sram_clock_buffer_* [[$driver getInst] getName]]} {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "no register leaf under [$net getName] for [[$iterm getInst] getName]"
  }
  set leaf_driver [$best getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer_$sram_index]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set box [$leaf_driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock %s on its own leaf %s, a %s beside %s, %.1f um from the pin" \
    [[$iterm getInst] getName] [$sram_net getName] [[$leaf_driver getMaster] getName] [$leaf_driver getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr sram_index
}
detailed_placement -max_displacement $legalizer_reach

write_db [file dirname $::env(OUTPUT)]/built.odb

# skew trim
# the tree builder leaves the leaves of some gated branches well ahead of the
# rest at SS. Each leaf (a net that drives registers or SRAM clock pins) whose
# subtree's latest sink is more than the trim goal ahead of the latest sink in
# clk gets one buffer for each trim step it lies further ahead, up to four. The
# buffers go ahead of the leaf's driver, which keeps driving its registers, so
# the trim adds delay without weakening the slew at the clock pins.
# The nets are visited from the root down, and a net counts the steps already
# put ahead of the nets above it, to avoid stacking trims along one path.
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/lesath_sync.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latency pull-in
# the tree builder balances the gated branches and the register tree with
# chains of delay buffers (delaybuf_*), judged on its own estimates, and
# leaves some branches well behind the rest. While the latest sink lies less than the
# pull-in goal ahead of where it started, the delay buffer nearest to it on its
# path that drives nothing else, or that is the only load of its input net, is
# taken out, which moves the whole branch below it earlier. The skew trim below
# then lifts what came out too early.
proc latest_clock_sink {} {
  set latest_pin {}
  set latest_time {}
  foreach pin [concat [all_registers -clock clk -rise_clock clk -clock_pins] [get_pins -hierarchical */u_macro/clk]] {
    set time [get_property $pin arrival_max_rise]
    if {$latest_time eq {} || $time > $latest_time} {
      set latest_time $time
      set latest_pin $pin
    }
  }
  return [list $latest_pin $latest_time]
}
set pull_start {}
set pull_removed 0
set pull_note "goal reached"
while {1} {
  lassign [latest_clock_sink] pin time
  if {$pull_start eq {}} {
    set pull_start $time
  }
  if {$time <= $pull_start - $clock_pull_in} {
    break
  }
  if {$pull_removed >= $clock_pull_in_limit} {
    set pull_note "limit reached"
    break
  }
  # walk up from the sink to the first delay buffer that drives one pin or is
  # the only load of its own input net, so that taking it out leaves every
  # driver with the loads of one net
  set found {}
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  while {$found eq {}} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set feeds 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr feeds
      }
    }
    if {[regexp {(^|/)delaybuf_[0-9]+_} [$driver getName]] && ($loads == 1 || $feeds == 1)} {
      set found $driver
    }
    set net [$input getNet]
  }
  if {$found eq {}} {
    set pull_note "no delay buffer left to take out on the path to [get_full_name $pin]"
    break
  }
  set in_net [[$found findITerm A] getNet]
  set out_net [[$found findITerm Y] getNet]
  set moved {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $in_net
  }
  puts [format "clock pull-in: latest %.1f ps at %s, %s taken out" $time [get_full_name $pin] [$found getName]]
  odb::dbInst_destroy $found
  odb::dbNet_destroy $out_net
  incr pull_removed
  estimate_parasitics -placement
}
puts [format "clock pull-in: %d delay buffers taken out, latest sink from %.1f to %.1f ps (%s)" $pull_removed \
  $pull_start $time $pull_note]

set arrivals {}
foreach pin [concat [all_registers -clock clk -rise_clock clk -clock_pins] [get_pins -hierarchical */u_macro/clk]] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

# the tree from the clk port: each net's sinks (register and SRAM clock pins),
# the nets below it (through buffers, inverters and clock gates), the latest
# sink of its subtree
set tree {}
proc trim_walk {net} {
  global tree arrivals
  set name [get_full_name $net]
  dict set tree $name {}
  set latest_below {}
  set children {}
  set sinks 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[dict exists $arrivals $pin_name]} {
      incr sinks
      set time [dict get $arrivals $pin_name]
      if {$latest_below eq {} || $time > $latest_below} {
        set latest_below $time
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
      continue
    }
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set child [get_nets -quiet -of_objects $out]
      if {$child eq {} || [dict exists $tree [get_full_name $child]]} {
        continue
      }
      trim_walk $child
      lappend children [get_full_name $child]
      set below [lindex [dict get $tree [get_full_name $child]] 2]
      if {$below ne {} && ($latest_below eq {} || $below > $latest_below)} {
        set latest_below $below
      }
    }
  }
  dict set tree $name [list $sinks $children $latest_below]
}
set root [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
trim_walk $root

set trimmed 0
set trim_buffers 0
set net_added {}
set pending [list [list [get_full_name $root] 0.0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net added
  set pending [lrange $pending 1 end]
  lassign [dict get $tree $net] sinks children latest_below
  if {$latest_below eq {}} {
    continue
  }
  set ahead [expr {$latest - $skew_trim_goal - $latest_below - $added}]
  if {$sinks > 0 && $ahead > 0} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    set input_pin {}
    if {[llength $driver] == 1} {
      set cell [get_full_name [get_cells -of_objects $driver]]
      foreach name {A CLK} {
        set input_pin [get_pins -quiet $cell/$name]
        if {$input_pin ne {}} {
          break
        }
      }
    }
    if {$input_pin eq {}} {
      puts "skew trim: leaf $net has no buffer or gate driver, left as it is"
    } else {
      set steps [expr {min($skew_trim_steps, int(ceil($ahead / $skew_trim_step)))}]
      for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -net [get_full_name [get_nets -of_objects $input_pin]] -load_pins $input_pin \
          -buffer_cell $skew_trim_buffer -buffer_name skew_trim
      }
      set added [expr {$added + $steps * $skew_trim_step}]
      incr trimmed
      incr trim_buffers $steps
    }
  }
  dict set net_added $net $added
  foreach child $children {
    lappend pending [list $child $added]
  }
}

# a register well ahead of the rest of its own leaf gets trim buffers of its
# own in front of its clock pin, once it lies more than one trim step beyond
# the goal after its leaf's trim
set sink_trims 0
dict for {net entry} $tree {
  lassign $entry sinks
  if {$sinks == 0 || ![dict exists $net_added $net]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {![dict exists $arrivals $pin_name]} {
      continue
    }
    set ahead [expr {$latest - $skew_trim_goal - $skew_trim_step - [dict get $arrivals $pin_name] - [dict get $net_added $net]}]
    if {$ahead <= 0} {
      continue
    }
    set steps [expr {min($skew_trim_steps, int(ceil($ahead / $skew_trim_step)))}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_cell $skew_trim_buffer -buffer_name skew_trim
    }
    incr sink_trims
    incr trim_buffers $steps
  }
}
puts [format "skew trim: %d leaves and %d registers more than %.0f ps ahead of %.1f ps, %d buffers" $trimmed \
  $sink_trims $skew_trim_goal $latest $trim_buffers]

# timing after the tree
# the constraints are read again with the tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/lesath_sync.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement $legalizer_reach
estimate_parasitics -placement
write_db [file dirname $::env(OUTPUT)]/tree.odb

set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
report_clock_skew > $reports/skew_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# scan enable delay
# every shift path from scan_en_n reaches its SE pin faster than the clock
# reaches the flop, so delay cells go on the trunk behind the port buffer,
# where they serve every load but the south feedthrough, until the worst
# hold slack from the port at either corner clears the margin. Hold repair
# then sees only what is left at single pins. The south feedthrough's tap
# shares the port's net with the port buffer (flow/global_place.tcl).
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set enable_buffer {}
foreach iterm [[[$block findBTerm scan_en_n] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "feedthrough_tap_scan_en_n"} {
    set enable_buffer [$iterm getInst]
  }
}
set enable_loads {}
foreach iterm [[[$enable_buffer findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set feedthrough 0
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach bterm [[$output getNet] getBTerms] {
        if {[$bterm getName] eq "scan_en_s"} {
          set feedthrough 1
        }
      }
    }
  }
  if {$feedthrough} {
    continue
  }
  lappend enable_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set enable_delays 0
while {$enable_delays < $scan_enable_delay_limit} {
  set slack {}
  foreach path [find_timing_paths -from [get_ports scan_en_n] -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint]] ne "scan_en_s"} {
      set slack [expr {$slack eq {} ? [get_property $path slack] : min($slack, [get_property $path slack])}]
    }
  }
  puts [format "scan enable: %d delay cells, worst hold slack %.1f ps" $enable_delays $slack]
  if {$slack >= $hold_margin + $scan_enable_margin} {
    break
  }
  set trunk [get_full_name [get_nets -of_objects [lindex $enable_loads 0]]]
  insert_buffer -net $trunk -load_pins $enable_loads -buffer_cell $scan_enable_delay_cell -buffer_name scan_enable_delay
  incr enable_delays
}
detailed_placement -max_displacement $legalizer_reach

# repair at both corners
# setup may take SLVT where LVT cannot meet it. The hold delay cells are freed
# for hold repair alone.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]
repair_timing -setup -skip_pin_swap -repair_tns 100
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legalizer_reach
check_placement -verbose
write_db $::env(OUTPUT)

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
