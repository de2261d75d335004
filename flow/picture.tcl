read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# each cell by its unit, the fixed port, transport and feedthrough
# registers, the macros, the unit regions and the pins
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set group sram
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set group kept
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  } elseif {[regexp {^(u_[a-z]+)/} $name -> unit]} {
    set group $unit
  } else {
    set group top
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
