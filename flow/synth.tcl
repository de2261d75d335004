# the stock script calls "renames -wire" after the fine synthesis, which this
# yosys ignores, so flops would lose their register names. The step is given
# here, and it also maps the flop arrays that memory_map left whole (arrays
# written through one clock gate per entry).
proc renames {args} {
  yosys memory_map
  yosys opt -fast
  yosys techmap
  yosys opt -fast
  yosys splitnets
  yosys rename -wire t:*DFF*
  drop_gated_enables
}

# registers that load on every edge of their own clock gate
# where every flop behind a gate loads on exactly the gate's enable, the load
# mux is dropped and the gate's reset term with it. The term only lets
# registers with a synchronous reset see the reset, and without it these
# registers hold through reset as their RTL enable makes them do.
proc drop_gated_enables {} {
  set registers 0
  set gates 0
  foreach gate [select_list t:clock_gate*] {
    yosys select -set clock $gate %co1:+\[gclk\] $gate %d
    yosys select -set enable $gate %ci1:+\[enable\] $gate %d
    set loads [select_list @clock %co1 @clock %d]
    set held [select_list @clock %co1:+\[C\] @clock %d t:\$_DFFE_PP_ %i \
      @enable %co1:+\[E\] @enable %d %i]
    set ports [select_list @clock x:* %i]
    if {[llength $held] == 0 || [llength $held] != [llength $loads] || [llength $ports] > 0} {
      continue
    }
    regexp {^([^/]*)/(.*)$} $gate -> parent instance
    yosys cd $parent
    foreach flop $held {
      yosys connect -port [lindex [split $flop /] 1] E 1'1
    }
    yosys cd ..
    regexp {^[^$]*(.*)$} $parent -> path
    yosys cd clock_gate[expr {$path eq "" ? "\$$parent" : $path}].$instance
    yosys connect -port u_icg ENA enable
    yosys cd ..
    incr registers [llength $held]
    incr gates
  }
  yosys opt_dff
  yosys opt_clean
  puts "gated load enables dropped: $registers flops behind $gates clock gates"
}

proc select_list {args} {
  return [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"]
}

# technology mapping
# modules whose placed paths have 100 ps of slack or more at SS are mapped
# for area against the clock period. The others, the multipliers and
# accumulators among them, keep the stock speed script. Neither keeps the
# speed script's closing "buffer -c", since the floorplan removes every
# buffer before sizing.
proc abc {args} {
  set speed [open $::env(SCRIPTS_DIR)/abc_speed.script]
  set script [read $speed]
  close $speed
  if {![regsub -line {^buffer -c\n} $script {} script]} {
    error "abc_speed.script has no buffer step"
  }
  set unbuffered $::env(OBJECTS_DIR)/abc_unbuffered.script
  set output [open $unbuffered w]
  puts -nonewline $output $script
  close $output

  set area $::env(OBJECTS_DIR)/abc_area_at_period.script
  set output [open $area w]
  set steps [list strash "&get -n" "&fraig -x" &put dc2 strash "&get -n" "&dch -f" \
    "&nf -D $::env(ABC_CLOCK_PERIOD_IN_PS)" &put topo "stime -c" "upsize -c" "dnsize -c"]
  puts $output [join $steps "\n"]
  close $output

  set index [expr {[lsearch -exact $args -script] + 1}]
  set area_modules {apb_register_file plc_tracker ncp_decoder ncp_buffer ncp_demapper loop_divider
    cordic_vector farrow_control corrector nco nco_table sync_bit reset_sync}
  yosys select -set area_modules {*}[lmap module $area_modules {string cat $module {$*}}]
  yosys abc {*}[lreplace $args $index $index $area] @area_modules
  yosys abc {*}[lreplace $args $index $index $unbuffered] @area_modules %n
}

source $::env(SCRIPTS_DIR)/synth.tcl
