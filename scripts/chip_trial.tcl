set flow_dir [file dirname [info script]]/../flow
source $flow_dir/settings.tcl
set_thread_count $threads

set lef $::env(LEF)
set work $::env(WORK)
file mkdir $work
set report [open $work/chip_trial.rpt w]
set failures 0
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}
proc fail {text} {
  global failures
  note "FAIL $text"
  incr failures
}

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef
note "abstract: $lef"

# empty top that the floorplan and router commands can take
set top $work/lesath_column.v
set file [open $top w]
puts $file "module lesath_column ();\nendmodule"
close $file
read_verilog $top
link_design lesath_column

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster lesath_sync]
if {$master eq "NULL"} {
  error "chip trial: no lesath_sync in $lef"
}
set width [$master getWidth]
set height [$master getHeight]

# column and die
# The margins are whole multiples of the routing pitches, so channels 0 and 4
# lie on the chip's tracks. Channels 1 to 3 sit 140.40 um apart, off the
# 0.064 um M6 pitch, as in a real column.
set side_margin [expr {18 * 576 * $dbu / 1000}]
set end_margin [expr {2 * 2496 * $dbu / 1000}]
set channels 5
set die_x [expr {$width + 2 * $side_margin}]
set die_y [expr {$channels * $height + 2 * $end_margin}]
initialize_floorplan -die_area [list 0 0 [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]] \
  -core_area [list 0 0 [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

set instances {}
for {set k 0} {$k < $channels} {incr k} {
  set inst [odb::dbInst_create $block $master ch$k]
  $inst setOrigin $side_margin [expr {$end_margin + ($channels - 1 - $k) * $height}]
  $inst setPlacementStatus FIRM
  lappend instances $inst
}

# the macro's signal pins, by the edge that each touches
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] != 1} {
    fail "pin [$mterm getName] has [llength $shapes] shapes, the trial takes one"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {$x0 == 0} {
    set edge west
  } elseif {$x1 == $width} {
    set edge east
  } elseif {$y1 == $height} {
    set edge north
  } elseif {$y0 == 0} {
    set edge south
  } else {
    fail "pin [$mterm getName] touches no edge"
    continue
  }
  dict set pins [$mterm getName] [list $edge $layer $x0 $y0 $x1 $y1 [$mterm getIoType]]
}
set counts {}
dict for {name pin} $pins {
  dict incr counts [lindex $pin 0]
}
note "macro: [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, signal pins by edge: $counts"

# the nearest track of a layer to a coordinate, along x or y
proc on_track {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# top-level ports on the die edge, level with each pin
proc add_port {name inst mterm_name} {
  global block pins die_x die_y
  lassign [dict get $pins $mterm_name] edge layer x0 y0 x1 y1 direction
  lassign [$inst getOrigin] ox oy
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [expr {$direction eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
  set bpin [odb::dbBPin_create $bterm]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  # port centre on the chip's nearest track
  switch $edge {
    west - east {
      set half [expr {($y1 - $y0) / 2}]
      set centre [on_track $tech_layer y [expr {$oy + ($y0 + $y1) / 2}]]
      set ly [expr {$centre - $half}]
      set uy [expr {$centre + $half}]
      if {$edge eq "west"} {
        odb::dbBox_create $bpin $tech_layer 0 $ly [expr {$x1 - $x0}] $uy
      } else {
        odb::dbBox_create $bpin $tech_layer [expr {$die_x - ($x1 - $x0)}] $ly $die_x $uy
      }
    }
    north - south {
      set half [expr {($x1 - $x0) / 2}]
      set centre [on_track $tech_layer x [expr {$ox + ($x0 + $x1) / 2}]]
      set lx [expr {$centre - $half}]
      set ux [expr {$centre + $half}]
      if {$edge eq "north"} {
        odb::dbBox_create $bpin $tech_layer $lx [expr {$die_y - ($y1 - $y0)}] $ux $die_y
      } else {
        odb::dbBox_create $bpin $tech_layer $lx 0 $ux [expr {$y1 - $y0}]
      }
    }
  }
  $bpin setPlacementStatus FIRM
  [$inst findITerm $mterm_name] connect $net
  return $net
}

set routed_nets 0
for {set k 0} {$k < $channels} {incr k} {
  set inst [lindex $instances $k]
  dict for {name pin} $pins {
    set edge [lindex $pin 0]
    if {$edge in {west east} || ($edge eq "north" && $k == 0) || ($edge eq "south" && $k == $channels - 1)} {
      add_port ch${k}_$name $inst $name
      incr routed_nets
    }
  }
}

# feedthroughs by abutment
# The nets are marked special so that the routers leave them, and each pair
# must touch with no wire.
set south_pins {}
set north_pins {}
dict for {name pin} $pins {
  lassign $pin edge layer x0 y0 x1 y1
  if {$edge eq "south"} {
    dict set south_pins $layer,$x0,$x1 $name
  } elseif {$edge eq "north"} {
    dict set north_pins $layer,$x0,$x1 $name
  }
}
set abutted {}
dict for {key south} $south_pins {
  if {![dict exists $north_pins $key]} {
    fail "south pin $south has no north pin at the same x on its layer"
    continue
  }
  set north [dict get $north_pins $key]
  for {set k 0} {$k < $channels - 1} {incr k} {
    set net [odb::dbNet_create $block abut${k}_$south]
    [[lindex $instances $k] findITerm $south] connect $net
    [[lindex $instances [expr {$k + 1}]] findITerm $north] connect $net
    $net setSpecial
    lappend abutted $net
  }
}
dict for {key north} $north_pins {
  if {![dict exists $south_pins $key]} {
    fail "north pin $north has no south pin at the same x on its layer"
  }
}
note "nets: $routed_nets to top-level ports, [llength $abutted] joined by abutment"

# chip's M8 straps over the M7 supply pins
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
set strap_width 1.6
add_pdn_stripe -grid chip -layer M8 -width $strap_width -pitch 28.08 -spacing [expr {14.04 - $strap_width}] \
  -offset [expr {double($end_margin) / $dbu + 7.02 - $strap_width / 2}] -starts_with POWER
define_pdn_grid -macro -cells lesath_sync -name macro -voltage_domains CORE
add_pdn_connect -grid macro -layers {M7 M8}
pdngen

foreach inst $instances {
  set box [$inst getBBox]
  foreach rail {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $rail] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
            incr vias
          }
        }
      }
    }
    if {$vias == 0} {
      fail "[$inst getName] $rail: no M7 to M8 via"
    } else {
      note "ok   [$inst getName] $rail: $vias M7 to M8 vias"
    }
  }
}

# routing
set_routing_layers -signal M2-M7
global_route -verbose -congestion_report_file $work/congestion.rpt
set route_log {}
set routed 1
if {[catch {tee -variable route_log [list detailed_route -output_drc $work/drc.rpt -verbose 1]} message]} {
  fail "detailed routing stopped: $message"
  set routed 0
}
set access {}
foreach line [split $route_log \n] {
  if {[regexp {DRT-0073|DRT-1231|DRT-0069} $line]} {
    lappend access [string trim $line]
  }
}
foreach line [lrange $access 0 19] {
  note "router: $line"
}
if {$access ne {}} {
  fail "[llength $access] router messages on pin access (DRT-0069, DRT-0073, DRT-1231)"
}
if {$routed} {
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    fail "$violations router violations ($work/drc.rpt)"
  } else {
    note "ok   0 router violations"
  }
}

set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {$open ne {}} {
  fail "[llength $open] nets without wires: [lrange $open 0 9]"
} else {
  note "ok   $routed_nets nets routed to their ports"
}

# abutted pairs touch with no wire
set apart 0
foreach net $abutted {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [dict get $pins [[$iterm getMTerm] getName]] edge layer x0 y0 x1 y1
    lassign [$inst getOrigin] ox oy
    lappend boxes [list $layer [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
  }
  lassign [lindex $boxes 0] la ax0 ay0 ax1 ay1
  lassign [lindex $boxes 1] lb bx0 by0 bx1 by1
  if {$la ne $lb || $ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1 || [$net getWire] ne "NULL" ||
      [llength [$net getSWires]] > 0} {
    incr apart
    if {$apart <= 10} {
      fail "abutted net [$net getName] does not touch without a wire: $boxes"
    }
  }
}
if {$apart == 0} {
  note "ok   [llength $abutted] feedthrough pairs touch by abutment with no wire"
} else {
  fail "$apart of [llength $abutted] feedthrough pairs do not touch without a wire"
}

write_db $work/chip_trial.odb
if {$failures > 0} {
  note "chip trial: FAIL ($failures failures)"
  close $report
  exit 1
}
note "chip trial: PASS"
close $report
