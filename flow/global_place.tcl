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

# one timing-driven event instead of the stock two, since each is a full repair
# and rebuffer that takes most of an hour at 130,000 cells.
# the placer's own repairs are kept, since they size the drivers of the NCP
# decoder's wide selects. This placement can diverge (GPL-0307): it did on
# release 1.1's netlist and on release 2.0's with the configuration registers
# taken out of the register file's region, and converged on release 2.0's as
# it stands.
global_placement -timing_driven -timing_driven_net_reweight_overflow 40 -density $place_density
source $flow_dir/response_column.tcl

# the response column's cells now stand at mid-height, in the channel below
# the register file's region, so they leave its group.
foreach port [get_ports {apb_prdata_n[*] apb_pready_n apb_pslverr_n}] {
  set chain [north_chain [$block findBTerm [get_name $port]]]
  lappend chain {*}[south_chain [$block findBTerm [regsub {_n(\[|$)} [get_name $port] {_s\1}]] [lindex $chain end]]
  foreach cell $chain {
    if {[$cell getGroup] ne "NULL"} {
      [$cell getGroup] removeInst $cell
    }
  }
}
source $flow_dir/scan_stitch.tcl

# ports are buffered once the chains exist, so that the scan ports get theirs too.
buffer_ports

# test feedthroughs
# scan_en_s and test_mode_s are wired to their north pins in the RTL, so the
# port buffers left them on their enable's tree: scan_en_s came out at the far
# end of the scan enable's repeater chain, about 1.45 ns after scan_en_n at SS.
# Each gets a tap here on the north pin's own net, beside the pin, which drives
# a net of its own to a buffer beside the south pin. Placement repairs that
# net into a straight repeater run, and the enable's tree and hold delay cells
# stay behind the port buffer. Test mode's net is held by case analysis until
# global routing, which repairs both then.
proc tap_feedthrough {north south} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set north_bterm [$block findBTerm $north]
  set south_bterm [$block findBTerm $south]
  set port_net [$north_bterm getNet]
  set old_net [$south_bterm getNet]
  set feed_net [odb::dbNet_create $block feedthrough_$north]
  # the port buffer on the south pin, if it has one, is kept and moved to the
  # feedthrough's net; otherwise the pin gets a buffer of its own
  set out_buffer {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 && \
        [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer ne {}} {
    foreach iterm [$out_buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $feed_net
      }
    }
  } else {
    $south_bterm disconnect
    set south_net [odb::dbNet_create $block feedthrough_$south]
    $south_bterm connect $south_net
    set out_buffer [odb::dbInst_create $block $master feedthrough_out_$south]
    [$out_buffer findITerm A] connect $feed_net
    [$out_buffer findITerm Y] connect $south_net
  }
  set tap [odb::dbInst_create $block $master feedthrough_tap_$north]
  [$tap findITerm A] connect $port_net
  [$tap findITerm Y] connect $feed_net
  foreach {inst bterm} [list $tap $north_bterm $out_buffer $south_bterm] {
    set box [$bterm getBBox]
    set margin [ord::microns_to_dbu 1.0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "feedthrough $north to $south: tap [$tap getName], south buffer [$out_buffer getName]"
}
tap_feedthrough scan_en_n scan_en_s
tap_feedthrough test_mode_n test_mode_s
# hold repair would otherwise put its delay cells on the scan enable port's
# own net, ahead of the tap, where they delay the feedthrough too (two cells,
# 169 ps at SS, on the global-route database of the first build with the
# tap); with the net kept as it is they go behind the port buffer.
[[[ord::get_db_block] findBTerm scan_en_n] getNet] setDoNotTouch 1
write_db $::env(OUTPUT)
