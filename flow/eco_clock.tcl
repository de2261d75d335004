# clock branch repeaters
# A tree buffer input over the slew limit at SS moves, with the other slow
# inputs of its net, behind a repeater of the tree's own cell. Where the net's
# driver is a buffer fed by another tree net, the repeater is fed from that
# parent net, so the branch keeps its depth.

proc eco_clock_tree_nets {port} {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm $port] getNet]]
  set tree {}
  while {$todo ne {}} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $tree
}

# the slow inputs of tree buffers, by net
proc eco_clock_branch_misses {port corner limit} {
  set misses {}
  dict for {name db_net} [eco_clock_tree_nets $port] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      if {![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set slew [eco_pin_slew $pin $corner]
      if {$slew > $limit} {
        dict lappend misses $name $pin
        puts [format "eco clock branch: %s %.1f ps at %s" [get_full_name $pin] $slew $corner]
      }
    }
  }
  return $misses
}

proc eco_split_clock_branches {port corner limit buffer_cell} {
  set splits 0
  dict for {name pins} [eco_clock_branch_misses $port $corner $limit] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [[sta::sta_to_db_net $net] getBTerms]
    if {[llength $driver] == 1} {
      set from [[[sta::sta_to_db_pin $driver] getInst] getBBox]
    } elseif {$driver eq {} && [llength $ports] == 1} {
      set from [[lindex $ports 0] getBBox]
    } else {
      error "eco clock branch: net $name has no single driver"
    }
    # the parent net, where the driver is a buffer fed by the tree
    set parent NULL
    if {[llength $driver] == 1} {
      set driver_inst [[sta::sta_to_db_pin $driver] getInst]
      if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        foreach iterm [$driver_inst getITerms] {
          set input_net [$iterm getNet]
          if {[$iterm getIoType] eq "INPUT" && $input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
            set parent $input_net
            set parent_driver [$input_net getFirstOutput]
            if {$parent_driver ne "NULL"} {
              set from [[$parent_driver getInst] getBBox]
            } elseif {[llength [$input_net getBTerms]] == 1} {
              set from [[lindex [$input_net getBTerms] 0] getBBox]
            } else {
              set parent NULL
            }
          }
        }
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
    }
    set count [llength $pins]
    set x [ord::dbu_to_microns [expr {round(([$from xMin] + $sum_x / $count) / 2.0)}]]
    set y [ord::dbu_to_microns [expr {round(([$from yMin] + $sum_y / $count) / 2.0)}]]
    regsub -all {[/\\]} $name _ branch_name
    insert_buffer -net $net -load_pins $pins -buffer_cell $buffer_cell \
      -buffer_name clock_branch -net_name ${branch_name}_branch -location [list $x $y]
    set branch [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    $branch setSigType CLOCK
    set fed $name
    if {$parent ne "NULL"} {
      set input [[[$branch getFirstOutput] getInst] findITerm A]
      $input disconnect
      $input connect $parent
      set fed [$parent getName]
    }
    puts [format "eco clock branch %s: %d tree inputs behind a repeater at %.2f %.2f, fed from %s" \
      $name $count $x $y $fed]
    incr splits
  }
  return $splits
}
