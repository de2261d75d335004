# scan chains, eight clk stripes from west to east and one pclk chain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc single_input {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc inverting {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# the instance or input port that drives a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return $port
        }
      }
      return NULL
    }
    set inst [$driver getInst]
    if {![single_input $inst]} {
      return $inst
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return NULL
}

# removes a net that feeds nothing, with the buffers and ties behind it
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return
      }
      set driver $term
    }
    set next NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
        return
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# the clock port that a flop's clock pin comes from, through gates and buffers
proc clock_port {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  set source [source_of $net]
  if {[string match *dbBTerm* $source]} {
    set port [$source getName]
  } elseif {$source ne "NULL" && [string match ICG* [[$source getMaster] getName]]} {
    set port [clock_port $source]
  }
  set clock_of_net($net) $port
  return $port
}

# the flops whose D a net reaches through at most depth cells, not counting
# buffers and inverters
proc flops_reached {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$term getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    set through [single_input $inst]
    if {$through || ($depth > 0 && ![[$inst getMaster] isBlock] && ![string match ICG* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[flops_reached [$output getNet] [expr {$through ? $depth : $depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# whether a net comes from a flop of another domain through at most depth cells
proc foreign_source {net domain depth} {
  global clock_of
  set source [source_of $net]
  if {$source eq "NULL" || [string match *dbBTerm* $source]} {
    return 0
  }
  if {[info exists clock_of($source)]} {
    return [expr {$clock_of($source) ne $domain}]
  }
  if {$depth == 0} {
    return 0
  }
  foreach input [$source getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [foreign_source [$input getNet] $domain [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# flops by domain
set domain [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port $inst]
    if {![dict exists $domain $port]} {
      error "[$inst getName] is clocked from '$port'"
    }
    dict lappend domain $port $inst
    set clock_of($inst) $port
  }
}

# synchronizers
# A first stage goes into its chain just ahead of the one flop that it feeds,
# so that it still feeds nothing else and no chain ends on it.
set follower [dict create]
set first_stage [dict create]
# walked in the database's own order, since the array's order follows the
# handles' addresses and so changes from run to run
foreach inst [concat {*}[dict values $domain]] {
  set data [[$inst findITerm D] getNet]
  set source [source_of $data]
  if {[string match *dbBTerm* $source]} {
    set foreign [expr {[$source getName] in {rst_n presetn}}]
  } else {
    set foreign [foreign_source $data $clock_of($inst) 2]
  }
  if {!$foreign} {
    continue
  }
  dict set first_stage $inst 1
}
set second_stage [dict create]
foreach inst [dict keys $first_stage] {
  set next [flops_reached [[$inst findITerm QN] getNet] 2]
  if {[llength $next] != 1} {
    continue
  }
  set next [lindex $next 0]
  if {$clock_of($next) eq $clock_of($inst) && ![dict exists $first_stage $next] && ![dict exists $second_stage $next]} {
    dict set follower $inst $next
    dict set second_stage $next $inst
  }
}

# the units that a chain orders, each a flop or a synchronizer pair
proc chain_units {flops} {
  global follower second_stage
  set units {}
  foreach inst $flops {
    if {[dict exists $second_stage $inst]} {
      continue
    }
    if {[dict exists $follower $inst]} {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_location {unit} {
  global dbu
  set box [[lindex $unit 0] getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# north to south in bands, west to east and back
proc serpentine {units} {
  global chain_band
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set band [expr {int(floor(-$y / $chain_band))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc stitch {units index} {
  global block first_stage

  # the last unit that ends on a flop of its own domain closes the chain
  set last [llength $units]
  while {$last > 0 && [dict exists $first_stage [lindex $units $last-1 end]]} {
    incr last -1
  }
  if {$last == 0} {
    error "chain $index holds only flops that sample another domain"
  }
  set units [concat [lreplace $units $last-1 $last-1] [list [lindex $units $last-1]]]
  set flops [concat {*}$units]
  set net [[$block findBTerm "scan_si_n\[$index\]"] getNet]

  # An odd chain gets an inverter at its head, since each SDFH inverts its
  # scan data.
  if {[llength $flops] % 2} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "scan_head_$index"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_head_net_$index"]
    [$inverter findITerm Y] connect $net
    lassign [unit_location [lindex $units 0]] x y
    $inverter setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
    $inverter setPlacementStatus PLACED
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # the tie that held the port low goes
  set port [$block findBTerm "scan_so_s\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  remove_dangling $old
  return [llength $flops]
}

proc stripe_order {units} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [unit_location $unit] 0] $unit]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

set units [stripe_order [chain_units [dict get $domain clk]]]
if {[llength [concat {*}$units]] != [llength [dict get $domain clk]]} {
  error "the clk chain units hold [llength [concat {*}$units]] of [llength [dict get $domain clk]] flops"
}
set total [llength [concat {*}$units]]
set start 0
set taken 0
for {set index 0} {$index < $core_chains} {incr index} {
  set goal [expr {round(double($total) * ($index + 1) / $core_chains)}]
  set end $start
  set count $taken
  while {$end < [llength $units] && $count < $goal} {
    incr count [llength [lindex $units $end]]
    incr end
  }
  set length [stitch [serpentine [lrange $units $start [expr {$end - 1}]]] $index]
  puts "scan chain $index: clk, $length flops"
  set start $end
  set taken $count
}
set length [stitch [serpentine [chain_units [dict get $domain pclk]]] $core_chains]
puts "scan chain $core_chains: pclk, $length flops"
puts "synchronizer first stages: [dict size $first_stage], kept with their second stage: [dict size $follower]"
