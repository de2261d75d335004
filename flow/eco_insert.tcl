# reports
proc report_stage {tag} {
  global reports
  puts "eco $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > $reports/electrical_$tag.rpt
  puts "slew and capacitance violators: [slew_violators]"
  report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $reports/setup_$tag.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_$tag.rpt
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# state before the round
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# opening
# the repairs estimate the nets they change from placement. The extraction is
# read again over that estimate, so that every other net keeps its wires' figures.
# repair_timing -setup is left out of the round, since it stops on the trees of
# the incremental global route here (RSZ-0074).
proc eco_open {spef corners} {
  global routing_layers clock_routing_layers routing_adjustment eco_state eco_clock
  set eco_clock [clock seconds]
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_global_routing_layer_adjustment $routing_layers $routing_adjustment
  remove_fillers
  set eco_state [eco_snapshot]
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "eco round opened on [dict size [lindex $eco_state 0]] cells"
}

# hold
# repair_timing works on the worst corner of each endpoint. An endpoint that
# it leaves under the margin (RSZ-0064) gets a delay cell of its own in front
# of its pin, round by round, as long as its setup slack can pay for the cell.
proc eco_repair_hold {margin delay_cell setup_guard} {
  repair_timing -hold -hold_margin $margin -skip_pin_swap
  eco_hold_delay_cells $margin $delay_cell $setup_guard
}

proc eco_hold_delay_cells {margin delay_cell setup_guard {rounds 4}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
    set added 0
    dict for {name pin} $endpoints {
      set port [expr {[get_property $pin direction] eq "output" && [get_ports -quiet $name] ne {}}]
      if {!$port && [get_property $pin direction] ne "input"} {
        continue
      }
      set setup [eco_worst_slack $pin max]
      if {$setup ne {} && $setup < $setup_guard} {
        puts "eco hold: $name left at $setup ps of setup slack"
        continue
      }
      # an output port's delay cell goes in front of the buffer that drives it alone
      if {$port} {
        set pin [eco_port_buffer_input $name]
        if {$pin eq {}} {
          puts "eco hold: $name has no buffer of its own in front of it"
          continue
        }
      }
      # the cell goes to the pin itself, not to its instance's origin, which
      # for an SRAM lies up to 67 um from its data pins
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -load_pins $pin -buffer_cell $delay_cell \
        -buffer_name hold_delay -net_name hold_delay_net \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      incr added
    }
    puts "eco hold round $round: [dict size $endpoints] endpoints under $margin ps, $added delay cells"
    if {$added == 0} {
      break
    }
  }
}

# the input pin of the one-input cell that drives an output port and nothing
# else, or nothing
proc eco_port_buffer_input {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || [llength [[$bterm getNet] getBTerms]] != 1} {
    return {}
  }
  set driver [lindex $iterms 0]
  if {![$driver isOutputSignal]} {
    return {}
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return {}
  }
  set iterm [lindex $inputs 0]
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco_worst_slack {pin side} {
  set worst {}
  foreach path [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# signal slew and capacitance
proc eco_repair_slew {margin} {
  repair_design -slew_margin $margin -cap_margin $margin
}

# slew and capacitance on the extraction
# repair_design sizes by its own wire estimates, which run below the
# extraction, so the pins within the margin on the extraction get their driver
# one size up, or a strong buffer beside the driver where no size is left
proc eco_margin_pins {kind margin corners} {
  set pins {}
  foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -$kind -scenes $corner -max_count 2000 -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
        if {$limit > 0 && $value > $limit * (1.0 - $margin / 100.0)} {
          dict set pins $pin [expr {max([dict exists $pins $pin] ? [dict get $pins $pin] : 0.0, $value / $limit)}]
        }
      }
    }
  }
  return $pins
}

proc eco_stronger_cell {master} {
  if {![regexp {^(.*)x([0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[LRS]L?)$} $master -> family size flavor]} {
    return {}
  }
  set cells [get_lib_cells -quiet */$master]
  if {$cells eq {}} {
    return {}
  }
  set area [get_property [lindex $cells 0] area]
  set best {}
  foreach cell [get_lib_cells */${family}x*_$flavor] {
    set name [get_property $cell name]
    if {[regexp {x[0-9]+p|xp} $name] || $name eq $master} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq {} || $cell_area < [lindex $best 1])} {
      set best [list $name $cell_area]
    }
  }
  return [lindex $best 0]
}

proc eco_slew_on_extraction {margin corners buffer_cell {rounds 3}} {
  set block [ord::get_db_block]
  set report {}
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [dict merge [eco_margin_pins max_slew $margin $corners] [eco_margin_pins max_capacitance $margin $corners]]
    set drivers {}
    foreach name [dict keys $pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq {}} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] [get_full_name $net]
      }
    }
    puts "eco slew round $round: [dict size $pins] pins within $margin% of their slew or capacitance limit, [dict size $drivers] drivers"
    if {[dict size $drivers] == 0} {
      break
    }
    # resizes first, then the new estimate of the nets they touched, since a
    # buffer insertion refuses to start on nets left unestimated (EST-0104)
    set resized 0
    set to_buffer {}
    dict for {driver net} $drivers {
      set cell [get_cells -of_objects [get_pins $driver]]
      set stronger [eco_stronger_cell [get_property $cell ref_name]]
      if {$stronger ne {} && ![dict exists $report $driver]} {
        replace_cell $cell $stronger
        dict set report $driver $stronger
        incr resized
      } else {
        dict set to_buffer $driver $net
      }
    }
    if {$resized > 0} {
      estimate_parasitics -placement
    }
    set buffered 0
    dict for {driver net} $to_buffer {
      set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
      if {$loads eq {}} {
        continue
      }
      set box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
      insert_buffer -load_pins $loads -buffer_cell $buffer_cell -buffer_name slew_buffer -net_name slew_buffer_net \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      incr buffered
    }
    puts "eco slew round $round: $resized drivers one size up, $buffered nets buffered"
    # the resizer estimates the nets it changed; the extraction is read again
    # over every net that kept its pins, a resized driver's among them
    foreach corner $corners {
      read_spef -corner $corner $::eco_spef
    }
  }
}

# setup on the extraction
# a round's route can bring a rerouted net back slower, so each endpoint under
# the floor gets one change at its path's slowest stage: a repeater halfway
# along a long wire, otherwise the driver one size up. Registers, clock tree
# cells, delay cells and SRAMs are left as they are.
proc eco_setup_misses {floor} {
  return [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor]
}

proc eco_setup_on_extraction {floor corners buffer_cell repeat_distance {rounds 3}} {
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [eco_setup_misses $floor]
    puts "eco setup round $round: [llength $paths] endpoints under $floor ps"
    if {$paths eq {}} {
      break
    }
    set resized 0
    set repeaters {}
    foreach path $paths {
      set points [get_property $path points]
      set best {}
      set best_delay -1.0
      for {set i 1} {$i < [llength $points] - 1} {incr i} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDF|DFF|ICG|HB|fakeram|BUFx12f_ASAP7_75t_SL)} [get_property $cell ref_name]]} {
          continue
        }
        set before [get_property [lindex $points [expr {$i - 1}]] arrival]
        set here [get_property [lindex $points $i] arrival]
        set after [get_property [lindex $points [expr {$i + 1}]] arrival]
        if {$after - $before > $best_delay} {
          set best_delay [expr {$after - $before}]
          set best [list $pin [get_property [lindex $points [expr {$i + 1}]] pin] [expr {$here - $before}] \
            [expr {$after - $here}]]
        }
      }
      if {$best eq {}} {
        puts "eco setup: [get_full_name [get_property $path endpoint]] has no stage to change"
        continue
      }
      lassign $best driver load cell_delay wire_delay
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $changed $name]} {
        continue
      }
      set from [[sta::sta_to_db_pin $driver] getBBox]
      set to [[sta::sta_to_db_pin $load] getBBox]
      set distance [ord::dbu_to_microns [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]]
      if {$wire_delay > $cell_delay && $distance > $repeat_distance} {
        dict set repeaters [get_full_name $load] [list $load \
          [ord::dbu_to_microns [expr {([$from xMin] + [$to xMin]) / 2}]] \
          [ord::dbu_to_microns [expr {([$from yMin] + [$to yMin]) / 2}]]]
        dict set changed $name repeater
        puts [format "eco setup: %s, %s drives %.1f um to %s (cell %.1f ps, wire %.1f ps): repeater" \
          [get_full_name [get_property $path endpoint]] $name $distance [get_full_name $load] $cell_delay $wire_delay]
      } else {
        set stronger [eco_stronger_cell [get_property $cell ref_name]]
        if {$stronger eq {}} {
          puts "eco setup: [get_full_name [get_property $path endpoint]], $name has no stronger size"
          continue
        }
        replace_cell $cell $stronger
        dict set changed $name $stronger
        incr resized
        puts [format "eco setup: %s, %s to %s (cell %.1f ps, wire %.1f ps)" \
          [get_full_name [get_property $path endpoint]] $name $stronger $cell_delay $wire_delay]
      }
    }
    if {$resized == 0 && [dict size $repeaters] == 0} {
      break
    }
    estimate_parasitics -placement
    dict for {name entry} $repeaters {
      lassign $entry load x y
      insert_buffer -load_pins $load -buffer_cell $buffer_cell -buffer_name setup_repeater \
        -net_name setup_repeater_net -location [list $x $y]
    }
    puts "eco setup round $round: $resized drivers one size up, [dict size $repeaters] repeaters"
    foreach corner $corners {
      read_spef -corner $corner $::eco_spef
    }
  }
}

# the worst slew and capacitance of each corner on the extraction, with the
# margin to the pin's limit
proc eco_report_slew {corners reports} {
  set file [open $reports/eco_slew.rpt w]
  foreach corner $corners {
    foreach kind {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$kind -scenes $corner -max_count 1 -digits 1
      set text [sta::redirect_string_end]
      set found 0
      foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
          set line [format "%-7s %-15s worst %7.1f limit %7.1f margin %6.1f (%.1f%%) at %s" $corner $kind $value $limit \
            $slack [expr {100.0 * $slack / $limit}] $pin]
          puts "eco: $line"
          puts $file $line
          set found 1
          break
        }
      }
      if {!$found} {
        close $file
        error "eco: no $kind figure at $corner in: $text"
      }
    }
  }
  close $file
}

# clock leaf split
# the register, gate and macro clock pins of a clock net whose slew at the
# given corner is over the limit get a clock buffer at their centre, which
# then drives them alone. Buffers of the tree itself are left alone, since a
# buffer ahead of one delays its whole subtree.
proc eco_split_clock_leaves {corner limit buffer_cell} {
  set leaves {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" && ![$db_net isSpecial]} {
      lappend leaves $net
    }
  }
  set splits 0
  foreach net $leaves {
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[eco_tree_buffer $pin]} {
        continue
      }
      set slew [eco_pin_slew $pin $corner]
      if {$slew > $limit} {
        lappend far $pin
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$far eq {}} {
      continue
    }
    set count [llength $far]
    set x [ord::dbu_to_microns [expr {round($sum_x / $count)}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
    set name [get_full_name $net]

    # the new net's name must not carry the hierarchy divider, or the
    # extraction reader looks for it in a module and leaves it unannotated
    regsub -all {[/\\]} $name _ split_name
    insert_buffer -net $net -load_pins $far -buffer_cell $buffer_cell \
      -buffer_name clock_split -net_name ${split_name}_split -location [list $x $y]
    [sta::sta_to_db_net [get_nets -of_objects [lindex $far 0]]] setSigType CLOCK
    puts [format "eco clock split %s: %d sinks up to %.1f ps at %s" $name $count $worst $corner]
    incr splits
  }
  return $splits
}

# buffers without load
# a clock split or branch that takes every sink of its net leaves the net's
# old driver with nothing to drive, so such buffers go, and their drivers'
# nets are rerouted with the round
proc eco_remove_loadless_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
          incr loads [$iterm isInputSignal]
        }
        if {$loads > 0} {
          continue
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      set found 1
    }
  }
  puts "eco: [llength $removed] buffers without load removed [lrange $removed 0 9]"
  return [llength $removed]
}

proc eco_clock_slew_misses {corner limit} {
  set misses 0
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK" || [$db_net isSpecial]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![eco_tree_buffer $pin] && [eco_pin_slew $pin $corner] > $limit} {
        incr misses
      }
    }
  }
  return $misses
}

proc eco_tree_buffer {pin} {
  return [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]
}

proc eco_pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "eco: no slew for [get_full_name $pin] at $corner: $text"
  }
  return [expr {max($rise, $fall)}]
}

# legalize and prepare the reroute
# the round's detailed routing runs in sessions of their own
# (flow/eco_finish.tcl), so that a pin left without access point (DRT-1231)
# can be routed again from the database written here by a fresh session.
proc eco_prepare_route {reports} {
  global eco_state eco_clock
  set block [ord::get_db_block]
  lassign $eco_state cells nets
  set started [clock seconds]

  eco_legalize $cells
  check_placement -verbose

  # nets to reroute
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net] || [$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched $name $net
      }
    }
  }
  set removed 0
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  # neighbours
  # a cell that abuts a new, resized or moved one can lose the access point
  # of a pin whose wire stays. The nets of every cell in the same row within
  # 0.3 um of a changed one are rerouted as well.
  set neighbours [eco_neighbour_nets $cells 0.3]
  set added 0
  dict for {name net} $neighbours {
    if {![dict exists $touched $name]} {
      dict set touched $name $net
      incr added
    }
  }
  eco_destroy_wires [dict values $touched]
  puts "eco: $changed cells added, resized or moved, $removed removed, [dict size $touched] nets to reroute\
    ($added of them the nets of neighbouring cells)"
  set placed [clock seconds]

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  set routed_global [clock seconds]

  # the incremental router holds the tree's double-spacing rules against the
  # supply rails for dozens of passes, and sign-off holds these nets to the
  # LEF's spacing only, so the round takes the rules off before it routes
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "eco: non-default rules taken off $ndr_nets nets"
  puts [format "eco round times in s: edits %d, legalize %d, global route %d" \
    [expr {$started - $eco_clock}] [expr {$placed - $started}] [expr {$routed_global - $placed}]]
}

# routing checks
proc eco_check_routing {violations} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {$violations > 0 || $open ne {} || ![design_is_routed -verbose]} {
    error "eco round not clean: $violations routing violations, [llength $open] nets without wires [lrange $open 0 9]"
  }
  puts "eco: routing clean"
}

# extraction in a session of its own
# extract_parasitics rewrites every wire in path order and drops the router's
# patch shapes, which leaves min-area, short and spacing errors in a database
# written afterwards and opens for a later detailed route. The session's block
# is therefore extracted from a copy by a separate openroad.
proc eco_extract {spef corners} {
  global platform_dir
  set copy [file rootname $spef]_extract.odb
  set script [file rootname $spef]_extract.tcl
  write_db $copy
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_init -no_splash -threads 1 -exit $script > [file rootname $spef]_extract.log 2>@1
  file delete $copy $script
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# legalization
# cells that kept their master are locked for the placer, so that only new
# and resized cells move. Where these find no room (DPL-0036), the cells
# within a widening distance of them are freed as well.
proc eco_legalize {cells {distances {0 2 5 10}}} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  foreach distance $distances {
    set step [ord::microns_to_dbu [expr {max($distance, 1)}]]
    set near {}
    foreach inst $changed {
      lassign [$inst getLocation] x y
      dict set near [expr {$x / $step}],[expr {$y / $step}] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name] || \
          [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        continue
      }
      lassign [$inst getLocation] x y
      set column [expr {$x / $step}]
      set row [expr {$y / $step}]
      set free 0
      if {$distance > 0} {
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} {
              set free 1
            }
          }
        }
      }
      if {!$free} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      puts "eco: legalized [llength $changed] cells with the cells within $distance um free"
      return
    }
    puts "eco: legalizing with the cells within $distance um free failed: $message"
  }
  error "eco: new cells found no room"
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_nets_named {message} {
  set block [ord::get_db_block]
  set nets {}
  # the database keeps the escapes of a bus bit's brackets in its names, so
  # each word is looked up as printed
  foreach word [regexp -all -inline {[^\s,()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# the signal nets of the cells in the same row as a cell that the round added,
# resized or moved, and within the distance of it
proc eco_neighbour_nets {cells distance} {
  set block [ord::get_db_block]
  set bloat [ord::microns_to_dbu $distance]
  set step [ord::microns_to_dbu 5.0]
  set changed {}
  set buckets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
    for {set x [expr {[$box xMin] / $step}]} {$x <= [$box xMax] / $step} {incr x} {
      for {set y [expr {[$box yMin] / $step}]} {$y <= [$box yMax] / $step} {incr y} {
        dict lappend buckets $x,$y $inst
      }
    }
  }
  set nets {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $bloat}]
    set y0 [expr {[$box yMin] + 1}]
    set x1 [expr {[$box xMax] + $bloat}]
    set y1 [expr {[$box yMax] - 1}]
    for {set x [expr {$x0 / $step}]} {$x <= $x1 / $step} {incr x} {
      for {set y [expr {$y0 / $step}]} {$y <= $y1 / $step} {incr y} {
        if {![dict exists $buckets $x,$y]} {
          continue
        }
        foreach other [dict get $buckets $x,$y] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
            continue
          }
          if {[[$other getMaster] isBlock]} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}
