set corner $::env(CORNER)
set work $::env(WORK)
# func models are named by corner, shift models by corner and mode
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  error "MODE must name func or shift, not $mode"
}
set view [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
set instances 5
set hop_budget 150.0
set master_budget 3400.0
file mkdir $work

# ports of the top
set rtl [file normalize [file dirname [info script]]/../rtl/lesath_sync.sv]
set file [open $rtl]
set text [read $file]
close $file
set start [string first "module lesath_sync" $text]
set end [string first ");" $text $start]
if {$start < 0 || $end < 0} {
  error "no port list for lesath_sync in $rtl"
}
set header [string range $text $start $end]
set ports {}
foreach line [split $header \n] {
  if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)} $line -> direction msb name]} {
    lappend ports [list $name $direction [expr {$msb eq "" ? 0 : $msb + 1}]]
  }
}
if {[llength $ports] < 20} {
  error "read only [llength $ports] ports from $rtl"
}

# north and south partners
# Each _n port abuts the _s port of the same name above, except the scan
# chains, whose north inputs meet the south outputs.
proc south_partner {name} {
  if {[regexp {^scan_si_n$} $name]} {
    return scan_so_s
  }
  return [regsub {_n$} $name _s]
}

set north {}
set south {}
set side {}
foreach entry $ports {
  lassign $entry name direction width
  if {[string match *_n $name] && $name ni {rst_n}} {
    lappend north $entry
  } elseif {[string match *_s $name]} {
    lappend south $entry
  } elseif {$name ni {clk pclk rst_n presetn}} {
    lappend side $entry
  }
}
foreach entry $north {
  set partner [south_partner [lindex $entry 0]]
  if {[lsearch -index 0 $south $partner] < 0} {
    error "north port [lindex $entry 0] has no south partner $partner"
  }
}

# stack netlist, channel 0 on top
proc bus {width} {
  return [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
}

set declarations {}
set top_ports {clk pclk rst_n presetn}
foreach name {clk pclk rst_n presetn} {
  lappend declarations "  input $name;"
}
set chip_inputs {}
set chip_outputs {}
foreach entry $north {
  lassign $entry name direction width
  set chip [regsub {_n$} $name {}]
  if {$name eq "id_n"} {
    continue
  }
  lappend top_ports $chip
  lappend declarations "  $direction [bus $width]$chip;"
  if {$direction eq "input"} {
    lappend chip_inputs $chip
  } else {
    lappend chip_outputs $chip
  }
}
for {set k 0} {$k < $instances} {incr k} {
  foreach entry $side {
    lassign $entry name direction width
    lappend top_ports channel${k}_$name
    lappend declarations "  $direction [bus $width]channel${k}_$name;"
  }
}
set bottom_outputs {}
foreach entry $south {
  lassign $entry name direction width
  if {$direction eq "output"} {
    lappend top_ports bottom_$name
    lappend declarations "  output [bus $width]bottom_$name;"
    lappend bottom_outputs bottom_$name
  }
}
for {set k 1} {$k < $instances} {incr k} {
  foreach entry $south {
    lassign $entry name direction width
    lappend declarations "  wire [bus $width]link${k}_$name;"
  }
}

set cells {}
for {set k 0} {$k < $instances} {incr k} {
  set connections {}
  foreach name {clk pclk rst_n presetn} {
    lappend connections ".$name\($name\)"
  }
  foreach entry $side {
    set name [lindex $entry 0]
    lappend connections ".$name\(channel${k}_$name\)"
  }
  foreach entry $north {
    lassign $entry name direction width
    set partner [south_partner $name]
    if {$k > 0} {
      lappend connections ".$name\(link${k}_$partner\)"
    } elseif {$name eq "id_n"} {
      lappend connections ".$name\($width'd0\)"
    } else {
      lappend connections ".$name\([regsub {_n$} $name {}]\)"
    }
  }
  foreach entry $south {
    lassign $entry name direction width
    if {$k < $instances - 1} {
      lappend connections ".$name\(link[expr {$k + 1}]_$name\)"
    } elseif {$direction eq "output"} {
      lappend connections ".$name\(bottom_$name\)"
    } elseif {$name eq "apb_pready_s"} {
      lappend connections ".$name\(1'b1\)"
    } else {
      lappend connections ".$name\([expr {max($width, 1)}]'d0\)"
    }
  }
  lappend cells "  lesath_sync channel$k ([join $connections {, }]);"
}

set netlist $work/stack.v
set file [open $netlist w]
puts $file "module lesath_stack ([join $top_ports {, }]);"
puts $file [join $declarations \n]
puts $file [join $cells \n]
puts $file "endmodule"
close $file

set models $::env(MODELS)
read_liberty -max $models/lesath_sync_${view}_late.lib
read_liberty -min $models/lesath_sync_${view}_early.lib
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*] 0]
read_verilog $netlist
link_design lesath_stack

# clocks
# Propagated, because with ideal clocks the timer takes the model's clock tree
# path off every output arrival.
set clk_period [expr {$mode eq "shift" ? 10000.0 : 976.5625}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# The chip's ports are timed on virtual clocks that lag the pins by the mean
# register arrival, which the block's port budgets count from.
set file [open $models/lesath_sync_$view.clocks]
set arrivals [dict create {*}[read $file]]
close $file
foreach clock {clk pclk} {
  if {![dict exists $arrivals $clock]} {
    error "no mean arrival of $clock in $models/lesath_sync_$view.clocks"
  }
  create_clock -name chip_$clock -period [get_property [get_clocks $clock] period]
  set_clock_latency [dict get $arrivals $clock] [get_clocks chip_$clock]
}
set_clock_uncertainty -setup 30 [get_clocks {clk chip_clk}]
set_clock_uncertainty -setup 300 [get_clocks {pclk chip_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk chip_clk chip_pclk}]

# The chip's 5% goes on the models' nominal delay arcs only. Their checks
# already hold the block's own derates.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_input_delay -clock chip_clk -max 490 [get_ports scan_en]
  set_input_delay -clock chip_clk -min 0 [get_ports scan_en]
  set_input_delay -clock chip_pclk -max 490 -add_delay [get_ports scan_en]
  set_input_delay -clock chip_pclk -min 0 -add_delay [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# chip ports
# The APB master gets what four hops of 150 ps leave of the block's 4 ns.
set request [get_ports {apb_psel[*] apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set response [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock chip_pclk -max $master_budget $request
set_input_delay -clock chip_pclk -min 0 $request
set_output_delay -clock chip_pclk -max $master_budget $response
set_output_delay -clock chip_pclk -min 0 $response
set_input_delay -clock chip_clk -max 490 [get_ports {ts[*] scan_si[0] scan_si[1] scan_si[2] scan_si[3] scan_si[4] scan_si[5] scan_si[6] scan_si[7]}]
set_input_delay -clock chip_clk -min 0 [get_ports {ts[*] scan_si[0] scan_si[1] scan_si[2] scan_si[3] scan_si[4] scan_si[5] scan_si[6] scan_si[7]}]
set_input_delay -clock chip_pclk -max 490 [get_ports {scan_si[8]}]
set_input_delay -clock chip_pclk -min 0 [get_ports {scan_si[8]}]
set_load 10 [get_ports [concat $chip_outputs $bottom_outputs]]

# chip inputs driven as the block's constraints assume
set chip_data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk}} {
    lappend chip_data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $chip_data_inputs
for {set k 0} {$k < $instances} {incr k} {
  set_input_delay -clock chip_clk -max 440 [get_ports channel${k}_ddc_*]
  set_input_delay -clock chip_clk -min 0 [get_ports channel${k}_ddc_*]
  set_input_delay -clock chip_clk -max 490 [get_ports channel${k}_cell_*]
  set_input_delay -clock chip_clk -min 0 [get_ports channel${k}_cell_*]
  set_output_delay -clock chip_clk -max 390 [get_ports "channel${k}_fft_* channel${k}_plc_* channel${k}_ncp_*"]
  set_output_delay -clock chip_clk -min 0 [get_ports "channel${k}_fft_* channel${k}_plc_* channel${k}_ncp_*"]
  set_load 10 [get_ports "channel${k}_fft_* channel${k}_plc_* channel${k}_ncp_*"]
}

# resets
# In func the reset pins reach only their synchronizers, so they keep the
# one-period bound with no hold check. In shift they are timed as the block's
# shift mode times them.
if {$mode eq "shift"} {
  set_input_delay -clock chip_clk -max 490 [get_ports rst_n]
  set_input_delay -clock chip_clk -min 0 [get_ports rst_n]
  set_input_delay -clock chip_pclk -max 490 [get_ports presetn]
  set_input_delay -clock chip_pclk -min 0 [get_ports presetn]
} else {
  set_input_delay -clock chip_clk 0 [get_ports rst_n]
  set_input_delay -clock chip_pclk 0 [get_ports presetn]
  set_max_delay 976.5625 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# instance id
# The ID is a static strap that selects each bridge's psel bit, so it keeps
# the one pclk period bound.
set id_links [get_nets link*_id_s*]
set_max_delay 10000.0 -ignore_clock_latency -through $id_links -to [get_clocks pclk]
set_false_path -hold -through $id_links -to [get_clocks pclk]

# report
set report [open $work/$view.rpt w]
proc say {line} {
  upvar #0 report report
  puts $line
  puts $report $line
}
set failures 0
say "stack of $instances instances at $corner in $mode through the early and late models in $models"
say [format "times in ps, with 5%% derates, clocks at every instance's clk and pclk, chip ports on clk + %.1f and pclk + %.1f" \
  [dict get $arrivals clk] [dict get $arrivals pclk]]
say ""

# slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set unit 1e-12
foreach {check slack} [list setup $setup hold $hold] {
  set value [expr {$slack / $unit}]
  if {$value < 0} {
    incr failures
  }
  say [format "worst %-5s slack %9.1f  %s" $check $value [expr {$value < 0 ? "FAIL" : "ok"}]]
}
foreach side {max min} {
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  say [format "  worst %s path from %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    say [format "  negative %s slack %.1f from %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[$end slack] / $unit}] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# read of the bottom instance
proc hops {end} {
  set rows {}
  set previous ""
  set points [get_property $end points]
  set first [get_full_name [get_property [lindex $points 0] pin]]
  if {[regexp {^(channel\d+)/(\S+)$} $first -> channel to]} {
    lappend rows [list $channel clock $to [get_property [lindex $points 0] arrival]]
  }
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [regexp {^(channel\d+)/(\S+_[ns](?:\[\d+\])?)$} $pin -> channel to] \
          && [regexp "^$channel/(\\S+)\$" [lindex $previous 0] -> from]} {
      lappend rows [list $channel $from $to [expr {$arrival - [lindex $previous 1]}]]
    }
    set previous [list $pin $arrival]
  }
  return $rows
}

# A hop over its budget is shown but judged only by the read's slack, since
# sign-off holds the block to that budget.
proc over {delay} {
  upvar #0 hop_budget hop_budget
  return [expr {$delay > $hop_budget ? "over" : ""}]
}

set bottom channel[expr {$instances - 1}]
say ""
say "read of $bottom, request"
set end [lindex [find_timing_paths -from $request -to [get_clocks pclk] -through [get_pins $bottom/apb_*_n*] \
  -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
if {$end eq ""} {
  say "  FAIL no request path reaches $bottom"
  incr failures
} else {
  set request_hops 0
  say [format "  %-10s %-16s %-16s %7s %7s" instance from to delay budget]
  foreach row [hops $end] {
    lassign $row channel from to delay
    say [format "  %-10s %-16s %-16s %7.1f %7.1f %s" $channel $from $to $delay $hop_budget [over $delay]]
    incr request_hops
  }
  say [format "  master budget %.1f, path from %s to %s, slack %.1f" $master_budget \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [expr {[$end slack] / $unit}]]
  if {$request_hops != $instances - 1} {
    say "  FAIL the request crossed $request_hops instances, not [expr {$instances - 1}]"
    incr failures
  }
}

say ""
say "read of $bottom, response"
set end [lindex [find_timing_paths -through [get_pins $bottom/apb_prdata_n*] -to $response \
  -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
if {$end eq ""} {
  say "  FAIL no response path leaves $bottom"
  incr failures
} else {
  set response_hops 0
  say [format "  %-10s %-16s %-16s %7s %7s" instance from to delay budget]
  foreach row [hops $end] {
    lassign $row channel from to delay
    if {$channel eq $bottom} {
      say [format "  %-10s %-16s %-16s %7.1f" $channel $from $to $delay]
    } else {
      say [format "  %-10s %-16s %-16s %7.1f %7.1f %s" $channel $from $to $delay $hop_budget [over $delay]]
      incr response_hops
    }
  }
  say [format "  master budget %.1f, path from %s to %s, slack %.1f" $master_budget \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [expr {[$end slack] / $unit}]]
  if {$response_hops != $instances - 1} {
    say "  FAIL the response crossed $response_hops instances, not [expr {$instances - 1}]"
    incr failures
  }
}

# scan chains, instance to instance
proc pin_slack {pins side} {
  upvar #0 unit unit
  set end [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  return [expr {$end eq "" ? "none" : [format %.1f [expr {[$end slack] / $unit}]]}]
}
say ""
say "scan chains from instance to instance"
say [format "  %-10s %-12s %9s %9s" instance pins setup hold]
for {set k 1} {$k < $instances} {incr k} {
  set names {scan_si_n}
  if {$mode eq "shift"} {
    lappend names scan_en_n
  }
  foreach name $names {
    set pins [get_pins channel$k/$name*]
    set setup_slack [pin_slack $pins max]
    set hold_slack [pin_slack $pins min]
    if {$setup_slack eq "none" || $hold_slack eq "none"} {
      say "  FAIL channel$k: $name has no setup or hold check"
      incr failures
      continue
    }
    say [format "  %-10s %-12s %9s %9s" channel$k $name $setup_slack $hold_slack]
  }
}

# scan enable down the column
# The setup slack left at the bottom over the worst step gives how many
# instances one shift period carries.
if {$mode eq "shift"} {
  say ""
  say "scan enable feedthrough per instance"
  set arrivals {}
  for {set k 0} {$k < $instances} {incr k} {
    set pin [get_pins channel$k/scan_en_n]
    lappend arrivals [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  set worst_step 0.0
  for {set k 1} {$k < $instances} {incr k} {
    set step [expr {[lindex $arrivals $k] - [lindex $arrivals [expr {$k - 1}]]}]
    set worst_step [expr {max($worst_step, $step)}]
    say [format "  channel%d to channel%d %7.1f ps" [expr {$k - 1}] $k $step]
  }
  set bottom_slack [pin_slack [get_pins channel[expr {$instances - 1}]/scan_en_n] max]
  if {$bottom_slack eq "none" || $worst_step <= 0} {
    say "  FAIL no scan enable setup check at the bottom instance or no feedthrough delay"
    incr failures
  } else {
    say [format "  worst step %.1f ps, setup slack at channel%d %.1f ps: one shift period carries %d instances" \
      $worst_step [expr {$instances - 1}] $bottom_slack [expr {$instances + int(floor($bottom_slack / $worst_step))}]]
  }
}

# timestamps, one clk register per instance on ts and id
proc one_register {instance in out} {
  foreach pin [get_pins $instance/$in*] {
    foreach edge [get_timing_edges -from $pin] {
      if {[string match $instance/* [get_full_name [get_property $edge to_pin]]]} {
        return 0
      }
    }
    set checks 0
    foreach edge [get_timing_edges -to $pin] {
      if {[get_full_name [get_property $edge from_pin]] eq "$instance/clk"} {
        incr checks
      }
    }
    if {$checks < 2} {
      return 0
    }
  }
  foreach pin [get_pins $instance/$out*] {
    set edges [get_timing_edges -to $pin]
    if {[llength $edges] != 1 || [get_full_name [get_property [lindex $edges 0] from_pin]] ne "$instance/clk"} {
      return 0
    }
  }
  return 1
}

say ""
set chip_time 1000
say "timestamps with the chip counter at $chip_time (clk cycles)"
say [format "  %-10s %5s %9s %11s %11s" instance id_n registers "ts register" "local time"]
set stamps {}
set registers_above 0
set id 0
for {set k 0} {$k < $instances} {incr k} {
  set instance channel$k
  set registers [expr {[one_register $instance ts_n ts_s] && [one_register $instance id_n id_s]}]
  set end [lindex [find_timing_paths -to [get_pins $instance/ts_n*] -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  set setup_slack [expr {$end eq "" ? "none" : [$end slack] / $unit}]
  set end [lindex [find_timing_paths -to [get_pins $instance/ts_n*] -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  set hold_slack [expr {$end eq "" ? "none" : [$end slack] / $unit}]
  if {!$registers || $setup_slack eq "none" || $hold_slack eq "none"} {
    say "  FAIL $instance: the model shows [expr {$registers ? "one register" : "not one register"}] on ts and id,\
      or ts_n has no setup or hold check"
    incr failures
    incr id
    continue
  }

  # A ts hop that misses setup or hold would slip a cycle.
  incr registers_above
  set held [expr {$chip_time - $registers_above}]
  set local [expr {$held + $id + 1}]
  set verdict ""
  if {$setup_slack < 0 || $hold_slack < 0} {
    set verdict FAIL
    incr failures
  } else {
    lappend stamps $local
  }
  say [format "  %-10s %5d %9d %11d %11d   ts_n setup slack %.1f, hold slack %.1f %s" $instance $id $registers_above \
    $held $local $setup_slack $hold_slack $verdict]
  incr id
}
if {[llength $stamps] == $instances && [llength [lsort -unique $stamps]] == 1} {
  say "  all $instances instances stamp chip time $chip_time in the cycle the counter reads it"
} else {
  say "  FAIL the instances do not stamp one time"
  incr failures
}

say ""
say "$failures failures"
close $report
if {$failures > 0} {
  puts "stack at $view FAILED"
  exit 1
}
puts "stack at $view passed"
