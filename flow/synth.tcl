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
}

# the stock speed script without its closing "buffer -c". Its buffers never
# reach placement, since the floorplan removes every buffer before sizing.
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
  set index [expr {[lsearch -exact $args -script] + 1}]
  yosys abc {*}[lreplace $args $index $index $unbuffered]
}

source $::env(SCRIPTS_DIR)/synth.tcl
