set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count 2

set work $::env(WORK)
file mkdir $work
if {![file isfile $::env(DB)]} {
  error "no database $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(DB) holds no design"
}
set tech [[ord::get_db] getTech]

# what the database carries
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "$::env(DB): $routed nets with routed wires, $guided with global-route guides"

# constraints
# Read once the wires are annotated, because the APB arcs' bound takes the
# reference register's clock arrival when the constraints are read.
proc read_constraints {} {
  global flow_dir
  set ::clock_tree_built 1
  if {[info exists ::env(SDC)]} {
    read_sdc $::env(SDC)
  } else {
    read_sdc $flow_dir/constraints/lesath_sync.sdc
  }
  set_propagated_clock [all_clocks]
}

# guide-based estimates, as the repair at global route saw them
if {[info exists ::env(GUIDES)]} {
  if {$guided == 0} {
    error "$::env(DB) holds no global-route guides"
  }
  read_libraries SS
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set models [list platform $platform_dir/setRC.tcl]
  if {[info exists ::env(FITTED)]} {
    lappend models fitted $::env(FITTED)
  }
  foreach {model rc_file} $models {
    source $rc_file
    set spef $work/guides_$model.spef
    estimate_parasitics -global_routing -spef_file $spef
    if {![file isfile $spef] || [file size $spef] == 0} {
      error "estimate_parasitics wrote no $spef"
    }
    if {$model eq "platform"} {
      read_constraints
    }
    puts "guides with $model RC, written to $spef"
    report_worst_slack -max -digits 1
    report_tns -digits 1
  }
  exit 0
}

if {$routed == 0} {
  error "$::env(DB) has no routed signal wires"
}

# extraction as at sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/extracted.spef

# routed wires, with the layers of every via
write_def $work/routed.def
set file [open $work/vias.txt w]
foreach via [concat [$tech getVias] [$block getVias]] {
  puts $file "[$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
close $file

# nets of interest
# A name that is no net is taken as a pin or port, and worst takes the nets
# of the worst setup path.
set nets {}
if {[info exists ::env(NETS)]} {
  foreach name $::env(NETS) {
    if {$name eq "worst"} {
      read_libraries SS
      read_spef $work/extracted.spef
      read_constraints
      report_worst_slack -max -digits 1
      report_tns -digits 1
      report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $work/worst_path.rpt
      # one path comes back for each path group, so the worst is picked
      set path {}
      foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
        if {$path eq {} || [get_property $end slack] < [get_property $path slack]} {
          set path $end
        }
      }
      if {$path eq {}} {
        error "no setup path to take the worst one from"
      }
      puts [format "worst setup path: %s to %s, slack %.1f ps" \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [get_full_name $net] ni $nets} {
          lappend nets [get_full_name $net]
        }
      }
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      } else {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      }
    }
    if {$net eq "NULL" || $net eq ""} {
      error "no net or pin $name"
    }
    if {[$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
}
set file [open $work/nets.txt w]
foreach name $nets {
  puts $file $name
}
close $file
puts "extraction, routed wires and [llength $nets] nets of interest written to $work"
