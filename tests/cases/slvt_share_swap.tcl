read_db $::env(FLE_CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every fourth RVT or LVT cell moved to its SLVT twin, which lifts the share by about a fifth of the cells
set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || [incr seen] % 4} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "Swapped $swapped cells to SLVT"

file mkdir [file dirname $::env(FLE_CASE_DB)]
write_db $::env(FLE_CASE_DB)
