read_db $::env(FLE_CHECK_DB)
set block [ord::get_db_block]

# The test enable of the clock gate with the most flops tied low, as if synthesis had left it off scan_en
set gate ""
set most 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > $most} {
    set gate $inst
    set most $sinks
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "Tied SE of [$gate getName] low ($most pins on its gated clock)"

file mkdir [file dirname $::env(FLE_CASE_DB)]
write_db $::env(FLE_CASE_DB)
