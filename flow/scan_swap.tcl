# scan flops
# Each DFFHQN is rebuilt as the SDFH of the same drive, since scan_replace
# crashes on this platform. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en_n] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}

foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"
