set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $threads

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_libraries SS
read_verilog $::env(NETLIST)
link_design lesath_sync
read_sdc $flow_dir/constraints/lesath_sync.sdc

# the buffers that synthesis put in go before the core is sized, since
# placement buffers each net again from its own wire lengths.
remove_buffers

# constants cross the kept module ports, so one tie cell can drive hundreds of
# pins. Each load gets its own tie instead.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# registers that stay out of the unit regions
# each is found by name and traced to its pin through at most two cells, and
# the cells on that trace stay out of the regions with it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc matching {patterns} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# the pin that a net reaches through at most depth cells, and those cells.
# The clock, reset and test pins end a trace, since a valid register's reset
# gate reaches the reset pin in two cells through the reset synchronizer.
proc trace {net forward depth} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk pclk rst_n presetn scan_en_n scan_en_s test_mode_n test_mode_s}} {
      return {}
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName] {}]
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
        lassign [trace [$next getNet] $forward [expr {$depth - 1}]] pin path
        if {$pin ne {}} {
          return [list $pin [linsert $path 0 [$inst getName]]]
        }
      }
    }
  }
  return {}
}

set kept_registers {}
set kept_cells {}
foreach {kind patterns} [list port $port_registers transport $transport_registers feedthrough $feedthrough_registers] {
  set count 0
  foreach inst [matching $patterns] {
    set name [$inst getName]
    set target [trace [[$inst findITerm QN] getNet] 1 2]
    if {$target eq {}} {
      set target [trace [[$inst findITerm D] getNet] 0 2]
    }

    # the transport register lines up with the output register that it feeds
    if {$kind eq "transport"} {
      regsub {^u_corrector/transport_} [string map {\\ {}} $name] fft_ pin
      set target [list [regsub {\$.*$} $pin {}] {}]
    }
    if {$target eq {}} {
      error "$name reaches no pin"
    }
    lassign $target pin path
    dict set kept_registers $name [list $kind $pin]
    lappend kept_cells {*}$path
    incr count
  }
  puts "$kind registers: $count"
}
set kept_cells [lsort -unique $kept_cells]

# core size
# every flop becomes its scan twin right after the floorplan, so the twin's
# area is counted here.
set cell_area 0.0
set sram_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set master [[ord::get_db] findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^(u_[a-z]+)/} $name -> unit] && ![dict exists $kept_registers $name] && $name ni $kept_cells} {
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
}
set used_area [expr {$cell_area + $sram_area}]

# outline
# the die is twice as wide as it is tall and its height is a whole number of
# height steps. Of the two heights either side of the one that gives exactly
# the target utilization, the one whose utilization lies nearer is taken.
proc core_of {die_height} {
  global core_margin aspect_ratio
  return [expr {($aspect_ratio * $die_height - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
}
set low_height [expr {$height_step * floor(($core_margin + sqrt($used_area / $utilization / $aspect_ratio)) / $height_step)}]
while {[core_of [expr {$low_height + $height_step}]] * $utilization < $used_area} {
  set low_height [expr {$low_height + $height_step}]
}
while {[core_of $low_height] * $utilization > $used_area} {
  set low_height [expr {$low_height - $height_step}]
}
set die_height $low_height
foreach candidate [list $low_height [expr {$low_height + $height_step}]] {
  if {abs($used_area / [core_of $candidate] - $utilization) < abs($used_area / [core_of $die_height] - $utilization)} {
    set die_height $candidate
  }
}
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "die %.2f x %.2f um (%d height steps), core %.2f x %.2f um, cells %.1f um2, srams %.1f um2, utilization %.1f%%" \
  $die_width $die_height [expr {round($die_height / $height_step)}] $core_width $core_height $cell_area $sram_area \
  [expr {100.0 * $used_area / ($core_width * $core_height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux $die_width
set die_uy $die_height
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/scan_swap.tcl

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
proc snap_x {x} {
  global site_width core_lx
  return [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
}
proc snap_y {y} {
  global row_height core_ly
  return [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
}

# unit regions
# four columns from west to east in the order of the data: the corrector
# under the register file, the loop controller, the pilot engine around its
# pair, and the classifier, PLC tracker and NCP decoder stacked from south to
# north. Column widths give every region the same estimated density, counting
# the macros and their halos as blocked, and width left over at that density
# widens the channels between the columns. A strip along the west and east
# edges and a channel between regions stay outside every region for the port
# registers, port buffers, clock and repair buffers.
proc pair_blockage {master channel} {
  global macro_halo dbu
  set macro [[ord::get_db] findMaster $master]
  set width [expr {double([$macro getWidth]) / $dbu}]
  set height [expr {double([$macro getHeight]) / $dbu}]
  set usable [expr {max($channel - 2 * $macro_halo, 0)}]
  return [list [expr {2 * $width + $channel + 2 * $macro_halo - $usable}] [expr {$height + $macro_halo}] $width $height]
}
lassign [pair_blockage fakeram_256x128 $pilot_channel] pilot_block_width pilot_block_height pilot_macro_width
lassign [pair_blockage fakeram_256x64 $map_channel] map_block_width map_block_height map_macro_width map_macro_height
set pilot_blocked [expr {$pilot_block_width * $pilot_block_height}]
set map_blocked [expr {$map_block_width * $map_block_height}]

set west_x [snap_x [expr {$core_lx + $edge_strip}]]
set east_x [snap_x [expr {$core_ux - $edge_strip}]]
set open_width [expr {$east_x - $west_x - 3 * $region_channel}]
set split_height [expr {$core_height - 2 * $region_channel}]
set columns [list \
  [expr {[dict get $unit_area u_corrector] + [dict get $unit_area u_regs]}] [expr {$split_height - 2 * $region_channel}] 0.0 0.0 \
  [dict get $unit_area u_loop] $core_height 0.0 0.0 \
  [dict get $unit_area u_pilot] $core_height $pilot_blocked [expr {2 * $pilot_macro_width + $pilot_channel + 2 * $macro_halo}] \
  [expr {[dict get $unit_area u_classifier] + [dict get $unit_area u_plc] + [dict get $unit_area u_ncp]}] $split_height $map_blocked \
  [expr {2 * $map_macro_width + $map_channel + 2 * $macro_halo}]]
proc column_width {area height blocked least} {
  global density
  return [expr {max(($area / $density + $blocked) / $height, $least)}]
}

# the density is raised above the goal only where the columns would not fit
set density $region_density
set used_width 0.0
foreach {area height blocked least} $columns {
  set used_width [expr {$used_width + [column_width $area $height $blocked $least]}]
}
while {$used_width > $open_width} {
  set density [expr {$density + 0.005}]
  set used_width 0.0
  foreach {area height blocked least} $columns {
    set used_width [expr {$used_width + [column_width $area $height $blocked $least]}]
  }
}
set spare [expr {($open_width - $used_width) / 3}]
set column_x [list $west_x]
foreach {area height blocked least} $columns {
  set x [expr {[lindex $column_x end] + [column_width $area $height $blocked $least]}]
  lappend column_x [snap_x $x] [snap_x [expr {$x + $region_channel + $spare}]]
}
lassign $column_x corrector_x0 corrector_x1 loop_x0 loop_x1 pilot_x0 pilot_x1 east_x0 east_x1
set east_x1 $east_x
puts [format "region density %.1f%% over %.2f um of columns" [expr {100 * $density}] $open_width]

# the register file takes the top of the corrector's column, under the APB
# feedthroughs. A channel across the column at mid-height holds the response
# column's selects and the timestamp and ID registers, and one along the
# north and south edges under the feedthrough pins holds their port buffers.
set middle [expr {($core_ly + $core_uy) / 2}]
set column_width [expr {$corrector_x1 - $corrector_x0}]
set regs_y0 [snap_y [expr {$core_uy - $region_channel - [dict get $unit_area u_regs] / $density / $column_width}]]
set corrector_y1 [snap_y [expr {$regs_y0 - $region_channel}]]
set middle_y0 [snap_y [expr {$middle - $region_channel / 2}]]
set middle_y1 [snap_y [expr {$middle + $region_channel / 2}]]

# the east column: the classifier's height holds at least its pair and a few
# rows, and height left over lies between the PLC tracker and the NCP decoder.
set east_width [expr {$east_x1 - $east_x0}]
set classifier_height [expr {max(([dict get $unit_area u_classifier] / $density + $map_blocked) / $east_width, \
  $map_block_height + 10 * $row_height)}]
set classifier_y1 [snap_y [expr {$core_ly + $classifier_height}]]
set plc_y0 [snap_y [expr {$classifier_y1 + $region_channel}]]
set plc_y1 [snap_y [expr {$plc_y0 + [dict get $unit_area u_plc] / $density / $east_width}]]
set ncp_y0 [snap_y [expr {max($plc_y1 + $region_channel, $core_uy - [dict get $unit_area u_ncp] / $density / $east_width)}]]

set region_boxes [dict create \
  u_regs [list [list $corrector_x0 $regs_y0 $corrector_x1 $core_uy]] \
  u_corrector [list [list $corrector_x0 $core_ly $corrector_x1 $middle_y0] [list $corrector_x0 $middle_y1 $corrector_x1 $corrector_y1]] \
  u_loop [list [list $loop_x0 $core_ly $loop_x1 $core_uy]] \
  u_pilot [list [list $pilot_x0 $core_ly $pilot_x1 $core_uy]] \
  u_classifier [list [list $east_x0 $core_ly $east_x1 $classifier_y1]] \
  u_plc [list [list $east_x0 $plc_y0 $east_x1 $plc_y1]] \
  u_ncp [list [list $east_x0 $ncp_y0 $east_x1 $core_uy]]]

# the channels at mid-height and along the north and south edges reach past
# the last feedthrough pin, and cut any later column that they cross.
set feedthrough_end [expr {$feedthrough_start + [llength [get_ports {apb_psel_n* apb_penable_n apb_pwrite_n apb_paddr_n* apb_pwdata_n*
  apb_pstrb_n* apb_pprot_n* apb_prdata_n* apb_pready_n apb_pslverr_n ts_n* id_n* scan_si_n* scan_en_n test_mode_n}]] * $feedthrough_pitch}]
set channel_x1 [snap_x [expr {max($corrector_x1, $feedthrough_end + $region_channel)}]]
proc cut_band {boxes band_x1 band_y0 band_y1} {
  set cut {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $band_x1 || $y0 >= $band_y1 || $y1 <= $band_y0} {
      lappend cut $box
      continue
    }
    foreach piece [list [list $x0 $y0 $x1 $band_y0] [list $x0 $band_y1 $x1 $y1] \
        [list $band_x1 [expr {max($y0, $band_y0)}] $x1 [expr {min($y1, $band_y1)}]]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend cut $piece
      }
    }
  }
  return $cut
}
set bands [list [list $middle_y0 $middle_y1] [list $core_ly [snap_y [expr {$core_ly + $region_channel}]]] \
  [list [snap_y [expr {$core_uy - $region_channel}]] $core_uy]]
dict for {unit boxes} $region_boxes {
  foreach band $bands {
    set boxes [cut_band $boxes $channel_x1 {*}$band]
  }
  dict set region_boxes $unit $boxes
}

# srams
# each pair faces its channel, so the west macro is mirrored and its pins,
# which lie on the left edge in R0, face the channel as its partner's do.
# The pilot pair stands at both edges of its column, so its logic keeps one
# piece in the wide channel and above it, and no macro's interface crosses
# the other macro. The type-map pair stands at the west end of the
# classifier's region, which leaves the equalizer beside the cell pins and
# their port registers.
proc place_pair {unit master center channel} {
  global block dbu core_ly
  set pair {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $unit/* [$inst getName]]} {
      lappend pair [$inst getName]
    }
  }
  if {[llength $pair] != 2} {
    error "expected two $master in $unit, found [llength $pair]"
  }
  set pair [lsort $pair]
  set width [expr {double([[[$block findInst [lindex $pair 0]] getMaster] getWidth]) / $dbu}]
  set west_x [snap_x [expr {$center - $width - $channel / 2}]]
  set east_x [expr {$west_x + $width + $channel}]
  place_macro -macro_name [lindex $pair 0] -location [list $west_x $core_ly] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list $east_x $core_ly] -orientation R0
}

set pilot_wide_channel [expr {$pilot_x1 - $pilot_x0 - 2 * ($pilot_macro_width + $macro_halo)}]
place_pair u_pilot fakeram_256x128 [expr {($pilot_x0 + $pilot_x1) / 2}] $pilot_wide_channel
place_pair u_classifier fakeram_256x64 [expr {$east_x0 + $macro_halo + $map_macro_width + $map_channel / 2}] $map_channel

set grouped [dict create]
dict for {unit boxes} $region_boxes {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  dict set grouped $unit [odb::dbGroup_create $region $unit]
}
# the macros join their unit's group too. The global placer sees only the
# members of a region's group, so without them it counted the pilot pair as
# free area (10,593 um2 for 6,618 um2 of free rows on release 1.1's netlist),
# spread cells over it, and legalization could not seat them (DPL-0017).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[a-z]+)/} $name -> unit] && [dict exists $grouped $unit] && \
      ![dict exists $kept_registers $name] && $name ni $kept_cells} {
    [dict get $grouped $unit] addInst $inst
  }
}

# pins
# the north and south feedthroughs share their x offsets so that stacked
# instances abut, each _n pin directly above its _s partner.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set feedthroughs [port_names {apb_psel_n* apb_penable_n apb_pwrite_n apb_paddr_n* apb_pwdata_n*
  apb_pstrb_n* apb_pprot_n* apb_prdata_n* apb_pready_n apb_pslverr_n ts_n* id_n* scan_si_n*
  scan_en_n test_mode_n}]
set feedthrough_x $feedthrough_start
foreach north $feedthroughs {
  set south [regsub {_n(\[|$)} $north {_s\1}]
  if {[regexp {^scan_si_n(.*)} $north -> bit]} {
    set south scan_so_s$bit
  }
  place_pin -pin_name $north -layer $feedthrough_layer -location [list $feedthrough_x $die_uy] \
    -pin_size {0.024 0.2} -force_to_die_boundary
  place_pin -pin_name $south -layer $feedthrough_layer -location [list $feedthrough_x 0] \
    -pin_size {0.024 0.2} -force_to_die_boundary
  set feedthrough_x [expr {$feedthrough_x + $feedthrough_pitch}]
}

proc place_side {ports x top bottom} {
  global side_layers
  set pitch [expr {($top - $bottom) / [llength $ports]}]
  set y [expr {$top - $pitch / 2}]
  set index 0
  foreach port $ports {
    set layer [lindex $side_layers [expr {$index % [llength $side_layers]}]]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list 0.2 $width] -force_to_die_boundary
    set y [expr {$y - $pitch}]
    incr index
  }
}

# the chip's clock spine ends at the northwest corner, and the resets travel with it.
set y [expr {$core_uy - 1.0}]
foreach port {clk pclk rst_n presetn} {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y - $clock_pin_pitch}]
}

set ddc [port_names {ddc_valid ddc_i[*] ddc_q[*]}]
place_side $ddc 0 [expr {$core_uy * 0.6}] [expr {$core_uy * 0.2}]
# the cell inputs go at the south end, beside the classifier's region,
# since their port registers feed the equalizer's multipliers directly.
set east [port_names {ncp_* plc_* fft_* cell_*}]
place_side $east $die_ux [expr {$core_uy - 1.0}] [expr {$core_ly + 1.0}]

# taps and rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# estimated region densities, over the free rows of each region
proc row_area {boxes} {
  global block dbu
  set area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
      set width [expr {min([$row_box xMax], $x1) - max([$row_box xMin], $x0)}]
      set height [expr {min([$row_box yMax], $y1) - max([$row_box yMin], $y0)}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height / $dbu / $dbu}]
      }
    }
  }
  return $area
}
dict for {unit boxes} $region_boxes {
  set free [row_area $boxes]
  puts [format "region %-12s %d boxes, cells %7.1f um2, free rows %7.1f um2, estimated density %.1f%%" \
    $unit [llength $boxes] [dict get $unit_area $unit] $free [expr {100 * [dict get $unit_area $unit] / $free}]]
}

# registers at their pins
# each kept register is fixed on the free site nearest its target outside
# every region: a port register beside its pin, a feedthrough register at
# mid-height below its north pin, and the transport register in the column
# channel nearest halfway between the corrector and the east edge, level with
# its output register's pin.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set fences {}
dict for {unit boxes} $region_boxes {
  foreach box $boxes {
    lappend fences [lmap value $box {ord::microns_to_dbu $value}]
  }
}
set site_step [$site getWidth]

proc free_at {x y width height} {
  global occupied fences
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        return 0
      }
    }
  }
  return 1
}

proc place_near {inst x y} {
  global rows site_step occupied
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  foreach row [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 1] + ([lindex $row 3] - [lindex $row 1]) / 2.0 - $y)}] $row}]] {
    lassign $row row_distance row
    if {$row_distance >= $best_cost} {
      break
    }
    lassign $row x0 y0 x1 y1 orient
    set start [expr {$x0 + round(($x - $width / 2.0 - $x0) / $site_step) * $site_step}]
    set start [expr {min(max($start, $x0), $x0 + ($x1 - $x0 - $width) / $site_step * $site_step)}]
    if {$start < $x0} {
      continue
    }
    for {set step 0} {$step * $site_step + $row_distance < $best_cost} {incr step} {
      set inside 0
      foreach candidate [list [expr {$start + $step * $site_step}] [expr {$start - $step * $site_step}]] {
        if {$candidate < $x0 || $candidate + $width > $x1} {
          continue
        }
        set inside 1
        if {[free_at $candidate $y0 $width [expr {$y1 - $y0}]]} {
          set cost [expr {abs($candidate + $width / 2.0 - $x) + $row_distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $candidate $y0 $orient]
          }
        }
      }
      if {!$inside} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free site near [$inst getName]"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + $width}]]
}

set channels [list [list $corrector_x1 $loop_x0] [list $loop_x1 $pilot_x0] [list $pilot_x1 $east_x0]]
set halfway [expr {($corrector_x1 + $east_x1) / 2}]
set transport_channel [lindex [lsort -real -index 0 [lmap channel $channels {
  list [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $halfway)}] $channel}]] 0 1]
set transport_x [expr {([lindex $transport_channel 0] + [lindex $transport_channel 1]) / 2}]

set core [$block getCoreArea]
set placed_registers 0
foreach name [lsort -dictionary [dict keys $kept_registers]] {
  lassign [dict get $kept_registers $name] kind pin
  set inst [$block findInst $name]
  set box [[$block findBTerm $pin] getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $kind {
    port {place_near $inst $pin_x $pin_y}
    feedthrough {place_near $inst $pin_x [ord::microns_to_dbu $middle]}
    transport {place_near $inst [ord::microns_to_dbu $transport_x] $pin_y}
  }
  incr placed_registers
}
puts "kept registers placed: $placed_registers, transport channel [format {%.2f to %.2f} {*}$transport_channel] um"

# power
source $flow_dir/pdn.tcl

write_db $::env(OUTPUT)
