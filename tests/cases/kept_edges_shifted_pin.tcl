set case_dir $::env(FLE_CASE_DIR)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set tech [[ord::get_db] getTech]
set block [odb::dbBlock_create [odb::dbChip_create [ord::get_db] $tech] fle_top]

# An L of 100 x 80 um with the north-east quarter cut out, and pins on its four outer edges
proc l_outline {width} {
  set points [odb::new_Points]
  foreach {x y} [list 0 0 $width 0 $width 40000 50000 40000 50000 80000 0 80000] {
    $points push [odb::new_Point $x $y]
  }
  return [odb::new_Polygon $points]
}
$block setDieArea [l_outline 100000]

proc add_pin {name layer left bottom right top} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $left $bottom $right $top
  $pin setPlacementStatus PLACED
}
foreach index {0 1 2} {
  set x [expr {10012 + 4800 * $index}]
  add_pin "req_key\[$index\]" M5 [expr {$x - 12}] 0 [expr {$x + 12}] 200
}
foreach index {0 1} {
  set x [expr {20012 + 4800 * $index}]
  add_pin "s_axi_wdata\[$index\]" M5 [expr {$x - 12}] 79800 [expr {$x + 12}] 80000
}
foreach index {0 1 2} {
  set y [expr {10008 + 9600 * $index}]
  add_pin "fid_data\[$index\]" M4 99800 [expr {$y - 12}] 100000 [expr {$y + 12}]
}
add_pin clk M4 0 59988 200 60012
write_db $case_dir/kept_edges_base.odb

# TRIMMED REVISION
# The east edge and its pins move 6 um west.
$block setDieArea [l_outline 94000]
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[$box xMax] == 100000} {
    set layer [$box getTechLayer]
    set shape [list [expr {[$box xMin] - 6000}] [$box yMin] [expr {[$box xMax] - 6000}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$shape
  }
}
write_db $case_dir/kept_edges_trim.odb

# req_key[1] one M5 track east, fid_data[0] and fid_data[2] swapped, and s_axi_wdata[1] on the notch's west edge
proc move_pin {name dx dy} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set shape [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
    [expr {[$box yMax] + $dy}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer {*}$shape
}
move_pin {req_key[1]} 48 0
move_pin {fid_data[0]} 0 19200
move_pin {fid_data[2]} 0 -19200
move_pin {s_axi_wdata[1]} 25176 -20000
write_db $case_dir/kept_edges_shifted_pin.odb
