# the round's legalization, rerouting and refill
# This file is read after flow/eco_insert.tcl by the round alone
# (flow/eco_round.tcl) and replaces its eco_close, so that the threshold swap
# stage, which reads flow/eco_insert.tcl too, keeps its inputs. The round's
# version reroutes the nets of the cells beside the ones it changed, and on a
# pin without access point takes every net of the round back to its guides.

# legalize, reroute and refill
proc eco_close {threads reports spef corners} {
  global eco_state eco_clock fill_cells antenna_rounds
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
  # of a pin whose wire stays (DRT-1231, run 25: the SI pin of a flip-flop
  # near the round's cells, ten minutes into the route). The nets of every
  # cell in the same row within 0.3 um of a changed one are rerouted as well.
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

  # detailed routing
  # the tree's nets carry its non-default rules (double spacing). In the round
  # of run 20 the router's own passes found 425 places, on 153 such nets and 57
  # others, mostly against the supply rails, which it held through 62 passes;
  # drt::check_drc of the database before the round flags none of them, with
  # the rules or without, and run 17's full route had ended with none. Sign-off
  # holds such nets to the LEF's spacing, so the round takes the rules off
  # before it routes. Whether that clears the 425 has not been tried.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "eco: non-default rules taken off $ndr_nets nets"

  # a pin left without access point (DRT-1231) is cleared by rerouting its
  # nets from their guides, so their wires are taken off and the router run again.
  set_thread_count $threads
  set route_args [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
  # the error itself carries only its code, so the router's log is kept to
  # find the pins it names. tee runs its command at the global level.
  global eco_route_log
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {tee -variable eco_route_log [list detailed_route {*}$route_args]} message]} {
      break
    }
    if {$attempt > 1 || ![string match *DRT-1231* $message]} {
      error "eco detailed route: $message"
    }
    set access {}
    foreach line [split $eco_route_log \n] {
      if {[string match *DRT-1231* $line]} {
        append access $line \n
      }
    }
    set nets [eco_nets_named $access]
    if {$nets eq {}} {
      error "eco detailed route: no net named in $access"
    }
    # the stopped route leaves the round's nets with wires of its own; run 25's
    # retry, which took off only the named net's wires, started from 845
    # violations against the first try's 490 and stalled at 354 shorts and
    # spacing errors. Every net of the round is therefore taken back to its
    # guides with the named ones.
    puts "eco: DRT-1231 on [llength $nets] nets, their wires and those of the round's [dict size $touched] nets are taken off"
    eco_destroy_wires [concat $nets [dict values $touched]]
  }
  set round 0
  while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $reports/eco_antennas.rpt
  set violations [detailed_route_num_drvs]
  set routed_detail [clock seconds]

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  eco_check_routing $violations

  eco_extract $spef $corners
  set done [clock seconds]
  puts [format "eco round times in s: edits %d, legalize %d, global route %d, detailed route %d, fill and extraction %d" \
    [expr {$started - $eco_clock}] [expr {$placed - $started}] [expr {$routed_global - $placed}] \
    [expr {$routed_detail - $routed_global}] [expr {$done - $routed_detail}]]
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
