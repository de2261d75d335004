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
# inside a region joins that region's group.
proc join_regions {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "region members: $joined cells joined"
}

# global placement, the response column, the scan chains and the port buffers
# come from flow/global_place.tcl.
estimate_parasitics -placement
repair_design
join_regions
detailed_placement

# setup repair at the slow corner, LVT only, before the clock tree. Hold waits
# for the tree, since with ideal clocks it is not yet what sign-off sees.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
join_regions
detailed_placement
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
# without taps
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
