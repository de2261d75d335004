# response column
# The placer pulls each response select towards the bridge, which stretches
# the port-to-port arc past its 150 ps. Each select and its buffers go to the
# column of their own pin pair, so the arc runs straight from south to north.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|HB)} $master]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return {}
}

# cells from the north pin back to the select
proc north_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "response column: nothing drives [$net getName]"
    }
    lappend chain $driver
    if {![is_buffer $driver]} {
      return $chain
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# buffers from the south pin up to the select
proc south_chain {bterm select} {
  set chain {}
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "response column: [$net getName] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    if {$load eq $select} {
      return $chain
    }
    if {![is_buffer $load]} {
      error "response column: [$net getName] reaches [$load getName], not the select"
    }
    lappend chain $load
    set net [single_output $load]
  }
}

proc spread {cells x low high} {
  set count [llength $cells]
  set index 1
  foreach cell $cells {
    set y [expr {$low + ($high - $low) * $index / ($count + 1)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
}

set moved 0
foreach port [get_ports {apb_prdata_n[*] apb_pready_n apb_pslverr_n}] {
  set north [$block findBTerm [get_name $port]]
  set south [$block findBTerm [regsub {_n(\[|$)} [get_name $port] {_s\1}]]
  set box [$north getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set chain [north_chain $north]
  set select [lindex $chain end]
  $select setLocation $x $middle
  $select setPlacementStatus PLACED
  # buffers towards the north pin, nearest the pin last
  spread [lreverse [lrange $chain 0 end-1]] $x $middle [$core yMax]
  spread [south_chain $south $select] $x [$core yMin] $middle
  incr moved
}
if {$moved != 34} {
  error "response column: expected 34 response selects, moved $moved"
}
puts "response column: moved $moved selects to their pins' columns"
