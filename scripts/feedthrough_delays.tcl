set flow_dir [file dirname [info script]]/../flow
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(DB)
read_libraries $::env(CORNER)
source $platform_dir/setRC.tcl
# shift mode with test mode lifted, so that scan_en and test_mode time as wires
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/lesath_sync.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
unset_case_analysis [get_ports test_mode_n]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "feedthroughs at $::env(CORNER), $parasitics, nominal delays"

# feedthrough pairs
# Scan chains pass through registers and are left out, as are ts and id.
set groups {
  {apb_psel_n apb_psel_s} {apb_penable_n apb_penable_s} {apb_pwrite_n apb_pwrite_s}
  {apb_paddr_n apb_paddr_s} {apb_pwdata_n apb_pwdata_s} {apb_pstrb_n apb_pstrb_s}
  {apb_pprot_n apb_pprot_s} {apb_prdata_s apb_prdata_n} {apb_pready_s apb_pready_n}
  {apb_pslverr_s apb_pslverr_n} {scan_en_n scan_en_s} {test_mode_n test_mode_s}
}
set failures 0
foreach group $groups {
  lassign $group from to
  set delays {}
  foreach port [get_ports ${from}*] {
    set partner [regsub "^$from" [get_name $port] $to]
    set path [lindex [find_timing_paths -from $port -to [get_ports $partner] -path_delay max -unconstrained \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq {}} {
      continue
    }
    set points [get_property $path points]
    lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  }
  if {$delays eq {}} {
    puts [format "FAIL %-14s no arc to %s" $from $to]
    incr failures
    continue
  }
  set delays [lsort -real $delays]
  puts [format "%-14s to %-14s %3d arcs %7.1f to %7.1f ps" $from $to [llength $delays] [lindex $delays 0] [lindex $delays end]]
}
if {$failures > 0} {
  exit 1
}
