set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
if {[info commands set_thread_count] ne ""} {
  set_thread_count [expr {min($threads, 4)}]
}

set corner $::env(CORNER)
set work $::env(WORK)
# func models are named by corner, shift models by corner and mode
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  error "MODE must name func or shift, not $mode"
}
set view [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
set tolerance 10.0
file mkdir $work

# port timing, taken from each port's path ends as write_timing_model takes it
proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

proc seconds_to_ps {value} {
  return [expr {$value * 1e12}]
}

# the arrivals along a path count from its launching edge, whichever edge
# pair the timer chose for two clocks.
proc path_delay {end} {
  set points [get_property $end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc keep {key value side} {
  upvar #0 figures figures
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } elseif {$side eq "max"} {
    dict set figures $key [expr {max([dict get $figures $key], $value)}]
  } else {
    dict set figures $key [expr {min([dict get $figures $key], $value)}]
  }
}

proc measure_ports {inputs outputs} {
  upvar #0 figures figures
  set figures [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000 -endpoint_path_count 4] {
          if {[is_port [get_property $end endpoint]]} {
            continue
          }
          set data [path_delay $end]
          set clock_delay [seconds_to_ps [$end target_clk_delay]]
          set margin [seconds_to_ps [$end margin]]
          if {$side eq "max"} {
            set value [expr {$data - $clock_delay + $margin}]
          } else {
            set value [expr {$clock_delay - $data + $margin}]
          }
          # the model has no arc for a check without a capturing clock
          set clock [clock_name [get_property $end endpoint_clock]]
          if {$clock eq "none"} {
            continue
          }

          # the model keeps the larger margin for hold as for setup
          keep [list $name $check $clock $edge] $value max
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 10000 -endpoint_path_count 20] {
          set start_pin [get_property $end startpoint]
          if {[is_port $start_pin]} {
            keep [list $name feedthrough_$side [get_full_name $start_pin] $edge] [path_delay $end] $side
          } else {
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set clock [clock_name [get_property $end startpoint_clock]]
            keep [list $name clock_to_output_$side $clock $edge] $arrival $side
          }
        }
      }
    }
  }
  return $figures
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    lappend ports {*}[get_full_name [get_property $clock sources]]
  }
  return $ports
}

# database side
# The database is timed with the SDC's derates as sign-off times it, and the
# models with the chip's 5% on their delay arcs alone.
if {![info exists ::env(MODELS)]} {
  if {![info exists ::env(TIMING_VIEW)]} {
    error "the database is timed as the view was written, with TIMING_VIEW set"
  }
  set ::env(SIGNOFF_MODE) $mode
  read_db $::env(DB)
  set block [ord::get_db_block]
  read_libraries $corner
  set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
  set ::clock_tree_built [expr {$clock_sinks < 16}]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  read_sdc $flow_dir/constraints/lesath_sync.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work/$view.spef
    read_spef $work/$view.spef
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }

  set clocks [clock_ports]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set figures [measure_ports $inputs [all_outputs]]

  # ports of the database and a wrapper with the same ports for the model
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {$bit + 1}]
      if {[dict exists $buses $base]} {
        set width [expr {max($width, [lindex [dict get $buses $base] 1])}]
      }
      dict set buses $base [list $direction $width]
    } else {
      dict set buses $name [list $direction 0]
    }
  }
  set file [open $work/$view.wrapper.v w]
  puts $file "module liberty_check ([join [dict keys $buses] {, }]);"
  dict for {name entry} $buses {
    lassign $entry direction width
    if {$width > 0} {
      puts $file "  $direction \[[expr {$width - 1}]:0\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
  }
  set connections {}
  foreach name [dict keys $buses] {
    lappend connections ".$name\($name\)"
  }
  puts $file "  [$block getName] u_macro ([join $connections {, }]);"
  puts $file "endmodule"
  close $file

  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend ports [list [get_full_name $port] [get_property $port direction]]
  }
  set file [open $work/$view.design w]
  puts $file [list [$block getName] $::env(DB) [expr {$routed ? "routed" : "not routed"}] \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}] $ports $figures]
  close $file
  puts "[dict size $figures] port figures of $::env(DB) at $view written to $work/$view.design"
  exit 0
}

# model side
set file [open $work/$view.design]
lassign [read $file] design database routing clocking ports expected
close $file

set models $::env(MODELS)
set late $models/${design}_${view}_late.lib
set early $models/${design}_${view}_early.lib
read_liberty -max $late
read_liberty -min $early
read_verilog $work/$view.wrapper.v
link_design liberty_check

# constraints of the database's mode
# Port delays are zero on both clocks, since a figure counts the port delay
# out again. Clocks are propagated because with ideal clocks the timer takes
# the model's clock tree path off every output arrival.
create_clock -name clk -period [expr {$mode eq "shift" ? 10000.0 : 976.5625}] [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode_n]
} else {
  set_case_analysis 0 [get_ports {scan_en_n test_mode_n}]
}
set_load 10 [all_outputs]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_input_delay 0 -clock pclk -add_delay $inputs
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 0 -clock pclk -add_delay [all_outputs]
set figures [measure_ports $inputs [all_outputs]]

# comparison, late side for setup and max delays, early side for hold and min
set report [open $work/$view.rpt w]
proc say {line} {
  upvar #0 report report
  puts $line
  puts $report $line
}
say "liberty check at $view: $late and $early against $database ($routing, clocks $clocking)"
say "figures in ps, model minus database, tolerance $tolerance ps"
say ""
say [format "%-6s %-18s %4s %6s %6s  %s" verdict port arcs late early "worst figure"]

set by_port [dict create]
set sources [dict create]
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $figures]]] {
  dict lappend by_port [lindex $key 0] $key
  if {[string match feedthrough_* [lindex $key 1]]} {
    dict set sources [lindex $key 2] 1
  }
}

proc side {kind} {
  return [expr {$kind in {setup clock_to_output_max feedthrough_max} ? "late" : "early"}]
}

set failures 0
set compared 0
foreach entry $ports {
  lassign $entry name direction
  set missing {}
  foreach model {late early} {
    if {[llength [get_lib_pins -quiet ${design}_${view}_$model/$design/$name]] == 0} {
      lappend missing $model
    }
  }
  if {[llength $missing] > 0} {
    say [format "%-6s %-18s %s" FAIL $name "missing from the [join $missing { and }] model"]
    incr failures
    continue
  }
  if {![dict exists $by_port $name]} {
    if {[dict exists $sources $name]} {
      say [format "%-6s %-18s %s" - $name "feedthrough source, compared at its output"]
    } else {
      say [format "%-6s %-18s %s" - $name "no timing in func on either side"]
    }
    continue
  }
  incr compared
  set worst [dict create late 0.0 early 0.0]
  set worst_text ""
  set worst_abs -1.0
  set problems {}
  foreach key [dict get $by_port $name] {
    if {![dict exists $figures $key]} {
      lappend problems "missing from the model: [lrange $key 1 end]"
      continue
    }
    if {![dict exists $expected $key]} {
      lappend problems "not in the database: [lrange $key 1 end]"
      continue
    }
    set diff [expr {[dict get $figures $key] - [dict get $expected $key]}]
    set kind [side [lindex $key 1]]
    if {abs($diff) > abs([dict get $worst $kind])} {
      dict set worst $kind $diff
    }
    if {abs($diff) > $worst_abs} {
      set worst_abs [expr {abs($diff)}]
      set worst_text [format "%s %.1f against %.1f" [lrange $key 1 end] [dict get $figures $key] [dict get $expected $key]]
    }
  }
  if {[llength $problems] > 0 || $worst_abs > $tolerance} {
    set verdict FAIL
    incr failures
  } else {
    set verdict ok
  }
  say [format "%-6s %-18s %4d %6.1f %6.1f  %s" $verdict $name [llength [dict get $by_port $name]] \
    [dict get $worst late] [dict get $worst early] $worst_text]
  foreach problem $problems {
    say "       $problem"
  }
}

say ""
say "[llength $ports] ports, $compared compared, [dict size $expected] database figures,\
  [dict size $figures] model figures, $failures failing"
close $report
if {$failures > 0 || $compared == 0} {
  puts "liberty check at $view FAILED"
  exit 1
}
puts "liberty check at $view passed"
