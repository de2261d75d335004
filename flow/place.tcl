set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $threads

read_db $::env(INPUT)
read_libraries SS
read_sdc $flow_dir/constraints/lesath_sync.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# cell choice
# placement repairs with LVT alone. RVT recovery and SLVT repair come with timing closure.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# region members
# repair buffers, port buffers and the feedthrough taps join no group, and
# the legalizer would move every one that stands inside a unit region out to
# a channel. Before each legalization, a cell without a group that stands
# inside a region joins that region's group and is moved wholly inside the
# region's box. A group member that stands outside its region's bounding box
# is moved to its edge: the legalizer's search for a group member starts from
# the cell's corner and ends at once when that lies outside the bounding box
# (DPL-0017 on release 1.1's netlist, for a repair buffer 1.4 um west of the
# loop controller's region).
proc clamp {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
  set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
    return 1
  }
  return 0
}

proc join_regions {} {
  set block [ord::get_db_block]
  set fences {}
  set bounds [dict create]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      if {[dict exists $bounds $group]} {
        lassign [dict get $bounds $group] x0 y0 x1 y1
        dict set bounds $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set bounds $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      incr moved [clamp $inst {*}[dict get $bounds [$inst getGroup]]]
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        clamp $inst $x0 $y0 $x1 $y1
        incr joined
        break
      }
    }
  }
  puts "region members: $joined cells joined, $moved members moved into their region's bounds"
}

# the legalizer may move a cell anywhere in the core (the reach is in um), not
# only within its default 500 sites and 100 rows, since a region member may go
# only to its own region. At the default, the legalization after setup repair
# failed on a pilot engine register (DPL-0017 on release 1.1's netlist).
set region_displacement {1000 200}

# global placement, the response column, the scan chains and the port buffers
# come from flow/global_place.tcl.
estimate_parasitics -placement
repair_design
join_regions
detailed_placement -max_displacement $region_displacement

# setup repair at the slow corner, LVT only, before the clock tree. Hold waits
# for the tree, since with ideal clocks it is not yet what sign-off sees.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
join_regions
detailed_placement -max_displacement $region_displacement
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT)

# reports
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# region densities
# each region's cells over its free rows, with the cells that joined it and
# without taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach region [$block getRegions] {
  set free 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box [$region getBoundaries] {
      set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
      set height [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set free [expr {$free + double($width) * $height}]
      }
    }
  }
  set used 0.0
  set count 0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  puts [format "region %-12s %6d cells, %8.1f um2 of %8.1f um2 free, density %.1f%%" [$region getName] $count \
    [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100 * $used / $free}]]
}

set outside 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] eq "NULL" && ![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set outside [expr {$outside + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "outside the regions: %.1f um2 of cells" [expr {$outside / $dbu / $dbu}]]
