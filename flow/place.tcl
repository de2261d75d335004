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

# fences released
# the regions hold the units through global placement only. Held through
# legalization, they pushed the repair buffers out of the regions into the
# channels, up to 18,518 sites from where repair put them, and setup fell to
# -204.5 ps at SS on release 2.0's netlist. The legalizer keeps every cell
# without a group off a group's region, so the groups go, and the regions stay
# in the database for the reports and the checks.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}

# the region members packed into the pilot pair's channel need a reach beyond
# the default 500 sites and 100 rows (DPL-0036 on 10 of its registers)
set legalizer_reach {1000 200}

# global placement, the response column, the scan chains and the port buffers
# come from flow/global_place.tcl.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalizer_reach

# setup repair at the slow corner, LVT only, before the clock tree. Hold waits
# for the tree, since with ideal clocks it is not yet what sign-off sees.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement -max_displacement $legalizer_reach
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
# each unit's cells inside its region over the region's free rows, macros left
# out; the unit's cells outside are its port registers and legalization's overflow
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
  set outside 0.0
  set count 0
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match [$region getName]/* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        incr count
        break
      }
    }
    if {$count == $counted} {
      set outside [expr {$outside + double([$master getWidth]) * [$master getHeight]}]
    }
    set counted $count
  }
  puts [format "region %-12s %6d cells, %8.1f um2 of %8.1f um2 free, density %.1f%%, %.1f um2 of the unit outside" \
    [$region getName] $count [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100 * $used / $free}] \
    [expr {$outside / $dbu / $dbu}]]
}

