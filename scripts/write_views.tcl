set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count [expr {min($threads, 4)}]

set corner $::env(CORNER)
set views $::env(VIEWS)
set write $::env(WRITE)
file mkdir $views

# a timing model takes the clock port's driving cell into every arc, so it is
# written only from the constraints without one, and the hand-off SDC only
# from the constraints with it.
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

read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
read_libraries $corner

# state of the database
# the tree counts as built once the clock port drives a root buffer instead
# of the registers and clock gates.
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

# parasitics reduced with the SDC's output load keep it, and the timing model
# then adds its own load axis on top, so a model's session clears the loads
# before the parasitics are made.
if {"liberty" in $write} {
  set_load 0 [all_outputs]
}

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics, written once for each corner's view.
if {"spef" in $write} {
  set spef $views/${design}_$corner.spef
} else {
  set spef $views/${design}_${corner}_$mode.scratch.spef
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

# timing model
if {"liberty" in $write} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}

# abstract and netlist
if {"lef" in $write} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
if {"verilog" in $write} {
  write_verilog $views/$design.v
}

# constraints as read for the mode
# make takes the SDC as the session's product, so it is written last.
if {"sdc" in $write} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
}
