set flow_dir [file dirname [info script]]/../flow
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
source $flow_dir/libraries.tcl

set failures 0
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0

read_db $::env(DB)
read_libraries SS
set ::clock_tree_built 1

# constraints without the port drivers first, so that the clk driver's own
# delay can be measured below
set ::env(TIMING_VIEW) 1
read_sdc $flow_dir/constraints/lesath_sync.sdc
unset ::env(TIMING_VIEW)
set_propagated_clock [all_clocks]

# nominal delays, no derates
unset_timing_derate
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Insertion counts from the clk pin. The SDC's model driver stays on the port
# for its slew, and its own delay is taken off every sink.
proc port_load_arrival {} {
  set latest {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set time [arrival $pin]
    if {$latest eq {} || $time > $latest} {
      set latest $time
    }
  }
  if {$latest eq {}} {
    error "no loads on the clk port"
  }
  return $latest
}
set ideal [port_load_arrival]
read_sdc $flow_dir/constraints/lesath_sync.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set port_arrival [expr {[port_load_arrival] - $ideal}]
if {$port_arrival <= 0} {
  puts "FAIL clk port: its driver adds no delay, so the clocks are not propagated"
  incr failures
}
puts [format "clk port driver delay %.1f ps, taken off every sink" $port_arrival]
proc insertion {pin} {
  global port_arrival
  return [expr {[arrival $pin] - $port_arrival}]
}

# registers and sram clock pins on clk
set sinks [all_registers -clock clk -rise_clock clk -clock_pins]
set srams [get_pins -hierarchical */u_macro/clk]
if {[llength $srams] != 4} {
  error "expected four SRAM clock pins, found [llength $srams]"
}
set sinks [concat $sinks $srams]
if {[llength $sinks] < 1000} {
  error "only [llength $sinks] clock pins on clk"
}
set clock_pin_of {}
foreach pin $sinks {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set total 0.0
set earliest {}
set latest {}
foreach pin $sinks {
  set time [insertion $pin]
  set total [expr {$total + $time}]
  if {$earliest eq {} || $time < $earliest} {
    set earliest $time
    set earliest_pin [get_full_name $pin]
  }
  if {$latest eq {} || $time > $latest} {
    set latest $time
    set latest_pin [get_full_name $pin]
  }
}
set mean [expr {$total / [llength $sinks]}]
set skew [expr {$latest - $earliest}]
puts [format "clk sinks %d (registers and %d SRAM clock pins)" [llength $sinks] [llength $srams]]
puts [format "insertion mean %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s" $mean $earliest $earliest_pin $latest $latest_pin]
foreach pin $srams {
  puts [format "sram clock %s %.1f ps, %+.1f ps from the mean" [get_full_name $pin] [insertion $pin] [expr {[insertion $pin] - $mean}]]
}
if {$latest > $insertion_limit} {
  puts [format "FAIL insertion %.1f ps over %.0f ps" $latest $insertion_limit]
  incr failures
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps over %.0f ps" $skew $skew_limit]
  incr failures
} else {
  puts [format "skew %.1f ps within %.0f ps" $skew $skew_limit]
}

# port registers by edge
set edges {
  west {in {ddc_valid ddc_i[*] ddc_q[*]}}
  east {in {cell_*} out {fft_* plc_* ncp_*}}
  north {in {ts_n[*]}}
  south {out {ts_s[*]}}
}
dict for {edge groups} $edges {
  set registers {}
  dict for {direction patterns} $groups {
    foreach pattern $patterns {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from [get_ports $pattern] -group_path_count 100000 \
          -endpoint_path_count 1]
        set side endpoint
      } else {
        set paths [find_timing_paths -to [get_ports $pattern] -group_path_count 100000 \
          -endpoint_path_count 50 -unique_paths_to_endpoint]
        set side startpoint
      }
      foreach path $paths {
        set cell [get_full_name [get_cells -of_objects [get_property $path $side]]]
        if {[dict exists $clock_pin_of $cell]} {
          lappend registers $cell
        }
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    puts "FAIL $edge edge: no port registers found"
    incr failures
    continue
  }
  set worst 0.0
  set worst_pin {}
  foreach name $registers {
    set pin [dict get $clock_pin_of $name]
    set offset [expr {[insertion $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  set verdict [expr {abs($worst) <= $port_limit ? "within" : "FAIL over"}]
  puts [format "%s edge: %d port registers, worst %+.1f ps from the mean at %s, %s %.0f ps" \
    $edge [llength $registers] $worst $worst_pin $verdict $port_limit]
  if {abs($worst) > $port_limit} {
    incr failures
  }
}

# tree cells without load
set block [ord::get_db_block]
set todo [list [[$block findBTerm clk] getNet]]
set seen {}
set loadless {}
while {$todo ne {}} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set driven [$output getNet]
        incr loads [llength [$driven getBTerms]]
        foreach other [$driven getITerms] {
          incr loads [$other isInputSignal]
        }
        lappend todo $driven
      }
    }
    if {$loads == 0} {
      lappend loadless [$inst getName]
    }
  }
}
if {$loadless ne {}} {
  puts "FAIL [llength $loadless] clock tree cells without load: [lrange $loadless 0 9]"
  incr failures
} else {
  puts "clock tree cells: every one drives a load"
}

if {$failures > 0} {
  puts "clock tree: $failures failures"
  exit 1
}
puts "clock tree: pass"
