read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# each cell by its unit, the macros and the pins
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set group sram
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  } elseif {[regexp {^(u_[a-z]+)/} $name -> unit]} {
    set group $unit
  } else {
    set group top
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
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
