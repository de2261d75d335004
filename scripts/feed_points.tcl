# M8 strap crossings, one strap per rail every pitch, rails half a pitch apart
set strap_pitch 28.08
set first {VDD 7.02 VSS 21.06}

read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set top [ord::dbu_to_microns [$core yMax]]
foreach net {VDD VSS} {
  set columns {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
  }
  if {[llength $columns] == 0} {
    error "no M7 pins on $net"
  }
  puts "sources.$net = \["
  foreach x [lsort -unique -real $columns] {
    set points {}
    for {set y [dict get $first $net]} {$y < $top} {set y [expr {$y + $strap_pitch}]} {
      lappend points [format {["M7", %.3f, %.2f]} $x $y]
    }
    puts "  [join $points {, }],"
  }
  puts "\]"
}
