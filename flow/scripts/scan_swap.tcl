source flow/scripts/load.tcl
load_stage 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and flavor under its own name. Both have only QN, and QN of
# SDFH is the inverted mux output, so the function is unchanged with scan_en low. The reset synchronizers stay
# plain because their first stage must never capture shift data.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match *reset_sync* $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Swapped $swapped flops for scan flops"
puts "Kept [llength $kept] synchronizer flops off the chains: [lsort $kept]"
if {[llength $kept] != 4} {
  error "expected the 4 flops of the two reset synchronizers, found [llength $kept]"
}

write_stage 2_2_scan
