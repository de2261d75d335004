set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count [expr {min($threads, 4)}]

set corner $::env(CORNER)
set views $::env(VIEWS)
set write $::env(WRITE)
file mkdir $views

# A timing model takes the clock port's driving cell into every arc, so models
# come only from the constraints without it and the hand-off SDC with it.
set timing_view [info exists ::env(TIMING_VIEW)]
if {"liberty" in $write && !$timing_view} {
  error "the timing model needs TIMING_VIEW set, so that the SDC leaves out set_driving_cell"
}
if {"sdc" in $write && $timing_view} {
  error "the hand-off SDC is written without TIMING_VIEW, so that it keeps the driving cell"
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  error "SIGNOFF_MODE must name func or shift"
}
set mode $::env(SIGNOFF_MODE)
# func models are named by corner, shift models by corner and mode
set view [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]

read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
read_libraries $corner

# state of the database, tree built once the clock port drives a root buffer
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 16}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "database $::env(DB): [expr {$routed ? {routed} : {not routed}}],\
  clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}] ($clock_sinks loads on clk), corner $corner, mode $mode"

read_sdc $flow_dir/constraints/lesath_sync.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Loads cleared before the parasitics are reduced, since the timing model adds
# its own load axis on top of the SDC's output load.
if {"liberty" in $write} {
  set_load 0 [all_outputs]
}

# parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same.
if {"spef" in $write} {
  set spef $views/${design}_$corner.spef
} else {
  set spef $views/${design}_${view}_[join $write _].scratch.spef
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {"spef" in $write} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
if {"spef" ni $write && $routed} {
  file delete $spef
}

# timing models
# write_timing_model sets the derates aside and keeps only the latest delay of
# each arc, so the late model takes its checks again with the block's derates
# and the early model is a copy moved down to the earliest output arrivals.
if {"liberty" in $write} {
  set late $views/${design}_${view}_late.lib
  set early $views/${design}_${view}_early.lib
  set scratch $late.scratch
  write_timing_model -library_name ${design}_${view}_late -cell_name $design $scratch

  set clock_ports [dict create]
  foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
  }
  set clock_pins [dict values $clock_ports]

  # setup and hold with the block's derates
  # The chip's derates never reach a model's checks, so each check is formed
  # from the worst path end of an input with the SDC's derates in force.
  set checks [dict create]
  foreach port [all_inputs] {
    set input [get_full_name $port]
    if {$input in $clock_pins} {
      continue
    }
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 4] {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL" || $edge eq "" || [string first / [get_full_name [get_property $end endpoint]]] < 0} {
            continue
          }
          set points [get_property $end points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          if {$side eq "max"} {
            set value [expr {$data - $clock_delay + $margin}]
            set type setup
          } else {
            set value [expr {$clock_delay - $data + $margin}]
            set type hold
          }
          append type [expr {[$edge transition] eq "^" ? "_rising" : "_falling"}]
          set key [list $input [dict get $clock_ports [get_name [$edge clock]]] $type $rf]
          if {[dict exists $checks $key]} {
            set value [expr {max($value, [dict get $checks $key])}]
          }
          dict set checks $key $value
        }
      }
    }
  }

  # the model's own conditions, with the derates set aside
  unset_timing_derate
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # earliest and latest arrival at each output
  # Input and register launched paths can share a tag at an output, which
  # keeps only the worse, so each feedthrough is taken from its own input and
  # the clock-to-output arcs with every input cut.
  set file [open $scratch]
  set text [read $file]
  close $file
  set feedthroughs {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : combinational} $line]} {
      lappend feedthroughs [list $pin $related]
    }
  }
  set ports [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] $port
  }

  set arrivals [dict create]
  foreach pair [lsort -unique $feedthroughs] {
    lassign $pair output input
    foreach rf {rise fall} {
      foreach side {min max} {
        foreach end [find_timing_paths -from [dict get $ports $input] -${rf}_to [dict get $ports $output] \
                       -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
          set points [get_property $end points]
          set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set key [list $output $input combinational $rf]
          if {[dict exists $arrivals $key $side]} {
            set delay [tcl::mathfunc::$side $delay [dict get $arrivals $key $side]]
          }
          dict set arrivals $key $side $delay
        }
      }
    }
  }

  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_pins} {
      lappend data_inputs $port
    }
  }
  set_false_path -from $data_inputs
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [all_outputs] {
    set output [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
            continue
          }
          set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
          set key [list $output [dict get $clock_ports $clock] $type $rf]
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set delay [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          if {[dict exists $arrivals $key $side]} {
            set delay [tcl::mathfunc::$side $delay [dict get $arrivals $key $side]]
          }
          dict set arrivals $key $side $delay
        }
        $paths finish
      }
    }
  }

  # late and early models
  if {![regexp {time_unit\s*: "1ps"} $text]} {
    error "the model of $corner is not in ps"
  }
  set late_lines {}
  set early_lines {}
  set moved 0
  set derated 0
  foreach line [split $text \n] {
    set early_line $line
    if {[regexp {^\s*library \(} $line]} {
      set early_line [string map [list ${design}_${view}_late ${design}_${view}_early] $line]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(} $line -> group] && $group ni {index_1 index_2 values}} {
      set tables {cell_rise rise cell_fall fall rise_constraint rise fall_constraint fall}
      set table [expr {[dict exists $tables $group] ? [dict get $tables $group] : ""}]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head row tail] && $table ne ""} {
      set key [list $pin $related $type $table]
      if {$type in {rising_edge falling_edge combinational}} {
        if {![dict exists $arrivals $key min] || ![dict exists $arrivals $key max]} {
          error "no earliest and latest arrival at $pin for its $type arc from $related ($table)"
        }
        set shift [expr {[dict get $arrivals $key min] - [dict get $arrivals $key max]}]
        set values {}
        foreach value [split $row ,] {
          lappend values [format %.5f [expr {[string trim $value] + $shift}]]
        }
        set early_line $head[join $values ,]$tail
        incr moved
      } elseif {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
        if {![dict exists $checks $key]} {
          error "no derated $type check at $pin from $related ($table)"
        }
        set line $head[format %.5f [dict get $checks $key]]$tail
        set early_line $line
        incr derated
      }
    }
    lappend late_lines $line
    lappend early_lines $early_line
  }
  foreach {name lines} [list $scratch $late_lines $early $early_lines] {
    set file [open $name w]
    puts -nonewline $file [join $lines \n]
    close $file
  }
  puts "models of $view: $derated checks derated, $moved delay tables of the early model moved to the earliest arrival"

  # mean clock arrival at the registers, to which the chip balances its spine
  set file [open $views/${design}_$view.clocks w]
  foreach clock [lsort [dict keys $clock_ports]] {
    puts $file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $file

  # make takes the late model as the product, so it is named last
  file rename -force $scratch $late
}

# abstract and netlist
# The abstract writer lays one obstruction over the outline on every layer,
# pins included, which leaves a chip's router no access (DRT-0073). The
# hand-off LEF cuts it back over each signal pin and a spacing gap on either
# side. The bloated one is kept as abstract_bloated.lef.
set abstract_pin_cut {M4 0.072 M5 0.072 M6 0.072}
if {"lef" in $write} {
  write_abstract_lef -bloat_occupied_layers $views/abstract_bloated.lef
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set cut {}
  foreach {layer gap} $abstract_pin_cut {
    lappend cut $layer=$gap
  }
  # layout metal kept covered in the gaps, none before routing
  set layout {}
  if {[info exists ::env(LAYOUT_GDS)] && $::env(LAYOUT_GDS) ne {}} {
    set layout [list --gds $::env(LAYOUT_GDS)]
  } else {
    puts "abstract: no layout given, the gaps are cut without looking at metal (database before routing)"
  }
  puts [exec $python [file dirname [info script]]/abstract_pins.py --lef $views/abstract_bloated.lef \
    {*}$layout --out $views/$design.lef --cut [join $cut ,]]
}
if {"verilog" in $write} {
  write_verilog $views/$design.v
}

# constraints as read for the mode, written last as make's product
if {"sdc" in $write} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
}
