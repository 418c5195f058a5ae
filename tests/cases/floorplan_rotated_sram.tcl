set build_dir [expr {[info exists ::env(FLE_BUILD)] ? $::env(FLE_BUILD) : "build/fle/base"}]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Bank 0 of way 2 turned to R0, so that its pins face away from the channel
foreach inst [$block getInsts] {
  if {[regexp {tile\\?\[2\\?\].*bank_0} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}

# fid_valid moved onto the west edge of the notch
source flow/scripts/outline.tcl
set pin [lindex [[$block findBTerm fid_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [ord::microns_to_dbu [expr {$notch_x - 0.2}]] [ord::microns_to_dbu 140.0] \
  [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu 140.024]

file mkdir $build_dir/tests
write_db $build_dir/tests/floorplan_rotated_sram.odb
