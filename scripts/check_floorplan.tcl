source [file dirname [info script]]/../flow/settings.tcl

set failures 0
proc judge {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# starting utilization
# read from the floorplan's own database, before taps count and before
# placement repair adds buffers.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN)
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set start_area [expr {[um [[$start_block getCoreArea] dx]] * [um [[$start_block getCoreArea] dy]]}]
set utilization [expr {$used / $start_area}]
lassign $utilization_band low high
judge [expr {$utilization >= $low && $utilization <= $high}] \
  [format "starting utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "      placed utilization %.1f%% with taps and repair buffers" [expr {100 * $placed / ($core_width * $core_height)}]]

# outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set steps [expr {$die_height / $height_step}]
judge [expr {abs($steps - round($steps)) * $height_step < 0.5 / $dbu}] \
  [format "die height %.3f um, %.3f steps of %.2f um" $die_height $steps $height_step]
set site_width [um [[lindex [$block getRows] 0] getSpacing]]
judge [expr {abs($die_width - $aspect_ratio * $die_height) <= $site_width / 2}] \
  [format "die width %.3f um against %.1f x %.3f um, within half a site" $die_width $aspect_ratio $die_height]

# srams
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
judge [expr {[llength $srams] == 4}] "[llength $srams] SRAM macros"

foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  judge [expr {abs([$box yMin] - [$core yMin]) <= 0.05 * $dbu}] "$name flush with the south core edge"
  judge [expr {[$inst getOrient] in {R0 MY}}] "$name in [$inst getOrient], long side upright"
  judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  judge [expr {[lsort -unique $layers] eq {M1 M2 M3 M4}}] "$name blocks [lsort -unique $layers]"
}

# each pair faces its channel, the west macro mirrored and the east one in R0
proc check_pair {unit master channel} {
  global srams core dbu block
  set pair {}
  foreach inst $srams {
    if {[[$inst getMaster] getName] eq $master && [string match $unit/* [$inst getName]]} {
      lappend pair [list [[$inst getBBox] xMin] $inst]
    }
  }
  judge [expr {[llength $pair] == 2}] "two $master in $unit"
  if {[llength $pair] != 2} {
    return
  }
  lassign [lsort -integer -index 0 $pair] west east
  set west [lindex $west 1]
  set east [lindex $east 1]
  judge [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
    "$unit pair faces its channel ([$west getOrient] west, [$east getOrient] east)"
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  judge [expr {$gap >= $channel - 1.0}] [format "$unit channel %.2f um, at least %.1f" $gap $channel]
  # the region's boxes surround the pair, which is cut out of them
  set region [$block findRegion $unit]
  set inside 0
  if {$region ne "NULL"} {
    set boxes [$region getBoundaries]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set inside [expr {[[$west getBBox] xMin] >= $x0 && [[$east getBBox] xMax] <= $x1 &&
      [[$west getBBox] yMin] >= $y0 && [[$west getBBox] yMax] <= $y1}]
  }
  judge $inside "$unit pair within its unit's region"
}
check_pair u_pilot fakeram_256x128 $pilot_channel
check_pair u_classifier fakeram_256x64 $map_channel

# no row and no cell may come within the halo of a macro.
set halo [expr {int($macro_halo * $dbu) - 1}]
foreach inst $srams {
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > [lindex $keep 0] && [$area xMin] < [lindex $keep 2] && [$area yMax] > [lindex $keep 1] && [$area yMin] < [lindex $keep 3]} {
      incr rows
    }
  }
  set cells 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set area [$other getBBox]
    if {[$area xMax] > [lindex $keep 0] && [$area xMin] < [lindex $keep 2] && [$area yMax] > [lindex $keep 1] && [$area yMin] < [lindex $keep 3]} {
      incr cells
    }
  }
  if {[info exists ::env(UNLEGALIZED)]} {
    judge [expr {$rows == 0}] "[$inst getName] halo of $macro_halo um holds $rows rows"
    puts "not judged: cells in the halo of [$inst getName], since the placement is not legalized"
  } else {
    judge [expr {$rows == 0 && $cells == 0}] "[$inst getName] halo of $macro_halo um holds $rows rows and $cells cells"
  }
}

# pins
proc side_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set feedthrough {^(apb_\w+|ts|id|scan_si|scan_so|scan_en|test_mode)_([ns])(\[\d+\])?$}
set misplaced {}
set bad_layers {}
set off_layer {}
set side_pins 0
set pin_x [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    lappend bad_layers "$name on $layer"
  }
  set side [side_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp $feedthrough $name -> group edge bit]} {
    set expected [expr {$edge eq "n" ? "north" : "south"}]
    set group [expr {$group eq "scan_so" ? "scan_si" : $group}]
    dict set pin_x "$group$bit" $edge [list $x $layer]
  } elseif {[regexp {^ddc_} $name]} {
    set expected west
  } elseif {[regexp {^(fft|cell|plc|ncp)_} $name]} {
    set expected east
  } elseif {$name in {clk pclk rst_n presetn}} {
    set expected west
    if {[$die yMax] - $y > 0.1 * [$die dy]} {
      lappend misplaced "$name [um [expr {[$die yMax] - $y}]] um from the northwest corner"
    }
  } else {
    set expected "a listed side"
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side, not $expected"
  }
  if {$side in {west east}} {
    incr side_pins
    if {$layer ni $side_layers} {
      lappend off_layer "$name on $layer"
    }
  }
}
judge [expr {[llength $misplaced] == 0}] [string trim "pins on their sides [lrange $misplaced 0 4]"]
judge [expr {[llength $off_layer] == 0}] [string trim "$side_pins west and east pins on [join $side_layers {, }] alone [lrange $off_layer 0 4]"]
judge [expr {[llength $bad_layers] == 0}] [string trim "pins on [join $signal_layers {, }] [lrange $bad_layers 0 4]"]

set unmatched {}
dict for {name edges} $pin_x {
  if {![dict exists $edges n] || ![dict exists $edges s]} {
    lappend unmatched "$name has one edge only"
  } elseif {[dict get $edges n] ne [dict get $edges s]} {
    lappend unmatched "$name north [dict get $edges n] south [dict get $edges s]"
  }
}
judge [expr {[llength $unmatched] == 0}] [string trim "[dict size $pin_x] feedthrough pairs at equal x offsets and layers [lrange $unmatched 0 4]"]

# registers at their pins
# each register named in the settings is traced to its pin through at most
# four cells (port buffer, output inverter, input gate, hold buffers). A port
# register must lie within the reach of its pin, a feedthrough register within
# the reach of its north pin's column at mid-height, and every one of them,
# the transport register too, outside every unit region and its group.
proc trace {net forward depth} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk pclk rst_n presetn scan_en_n scan_en_s test_mode_n test_mode_s}} {
      return {}
    }
  }
  # a chain's last flop also drives its scan output, which is not its port
  foreach bterm [$net getBTerms] {
    if {![string match scan_so_s* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {($forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]) || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach next [$inst getITerms] {
      if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
        set pin [trace [$next getNet] $forward [expr {$depth - 1}]]
        if {$pin ne {}} {
          return $pin
        }
      }
    }
  }
  return {}
}

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set counts [dict create port 0 transport 0 feedthrough 0]
set worst [dict create port 0.0 feedthrough 0.0]
set far {}
set inside {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind {}
  foreach {group patterns} [list port $port_registers transport $transport_registers feedthrough $feedthrough_registers] {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set kind $group
      }
    }
  }
  if {$kind eq {}} {
    continue
  }
  dict incr counts $kind
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend inside $name
      break
    }
  }
  if {[$inst getGroup] ne "NULL"} {
    lappend inside "$name in [[$inst getGroup] getName]"
  }
  if {$kind eq "transport"} {
    continue
  }
  set pin [trace [[$inst findITerm QN] getNet] 1 4]
  if {$pin eq {}} {
    set pin [trace [[$inst findITerm D] getNet] 0 4]
  }
  if {$pin eq {}} {
    lappend far "$name reaches no pin"
    continue
  }
  set pin_box [[$block findBTerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {$kind eq "port" ? ([$pin_box yMin] + [$pin_box yMax]) / 2 : $middle}]
  set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  dict set worst $kind [expr {max([dict get $worst $kind], $distance)}]
  if {$distance > $port_register_reach} {
    lappend far [format "%s %.2f um from %s" $name $distance $pin]
  }
}
judge [expr {[llength $far] == 0 && [dict get $counts port] > 0 && [dict get $counts feedthrough] > 0}] \
  [string trim [format "%d port registers within %.1f um of their pins (largest %.2f um), %d feedthrough registers within %.1f um of their columns at mid-height (largest %.2f um) %s" \
  [dict get $counts port] $port_register_reach [dict get $worst port] [dict get $counts feedthrough] $port_register_reach \
  [dict get $worst feedthrough] [lrange $far 0 4]]]
judge [expr {[llength $inside] == 0 && [dict get $counts transport] > 0}] \
  [string trim "[dict get $counts port] port, [dict get $counts transport] transport and [dict get $counts feedthrough] feedthrough registers outside the unit regions [lrange $inside 0 4]"]

# routing layers
set top_level [[[$block getTech] findLayer [lindex $signal_layers end]] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[catch {$decoder getLayer} layer] || $layer eq "NULL"} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
judge [expr {[llength $high] == 0}] [string trim "no wire above [lindex $signal_layers end] [lrange [lsort -unique $high] 0 4]"]
judge [expr {[lindex [split $routing_layers -] end] eq [lindex $signal_layers end]}] "flow routes signals on $routing_layers"
foreach supply {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  judge [expr {[lsort -unique $layers] eq {M7}}] "$supply pins on [lsort -unique $layers]"
}

# scan chains
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the scan inputs and ports that a net reaches, through buffers and inverters
proc scan_loads {net inverted} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[buffer_like $inst]} {
      set flip [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet] $flip]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_so_s* [$port getName]]} {
      lappend found [list $port $inverted]
    }
  }
  return $found
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[buffer_like $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            return [driver [$input getNet]]
          }
        }
      }
      return $inst
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return NULL
}

proc clock_of {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  if {![info exists clock_of_net($net)]} {
    set source [driver $net]
    if {$source eq "NULL"} {
      set clock_of_net($net) none
    } elseif {[string match *dbBTerm* $source]} {
      set clock_of_net($net) [$source getName]
    } elseif {[$source findITerm CLK] ne "NULL"} {
      set clock_of_net($net) [clock_of $source]
    } else {
      set clock_of_net($net) none
    }
  }
  return $clock_of_net($net)
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
judge [expr {$plain_flops == 0}] "$scan_flops scan flops and $plain_flops flops without scan"

set chained 0
set chain_count [expr {$core_chains + 1}]
for {set index 0} {$index < $chain_count} {incr index} {
  set expected [expr {$index < $core_chains ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_si_n\[$index\]"] getNet]
  set inverted 0
  set length 0
  set clocks {}
  set problem ""
  set last NULL
  while {$problem eq ""} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] next inverted
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_so_s\[$index\]"} {
        set problem "ends at [$next getName]"
      }
      break
    }
    lappend clocks [clock_of $next]
    set inverted [expr {!$inverted}]
    set net [[$next findITerm QN] getNet]
    set last $next
    incr length
    if {$length > $scan_flops} {
      set problem "loops"
    }
  }
  incr chained $length
  if {$problem eq "" && [lsort -unique $clocks] ne $expected} {
    set problem "clocks [lsort -unique $clocks]"
  }

  # a chain must not end on a flop that samples another domain or a reset pin.
  if {$problem eq "" && $last ne "NULL"} {
    set source [driver [[$last findITerm D] getNet]]
    if {$source ne "NULL" && ([string match *dbBTerm* $source] ? [$source getName] in {rst_n presetn} :
        [string match SDFH* [[$source getMaster] getName]] && [clock_of $source] ne $expected)} {
      set problem "ends on the synchronizer stage [$last getName]"
    }
  }
  if {$problem eq "" && $inverted} {
    set problem "inverts its data"
  }
  judge [expr {$problem eq "" && $length > 0}] [string trim "chain $index on $expected, $length flops $problem"]
}
judge [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
