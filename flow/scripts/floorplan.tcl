source flow/scripts/load.tcl

read_lefs
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design fle_top
read_sdc constraints/fle_flow.sdc
set block [ord::get_db_block]

# OUTLINE
source flow/scripts/outline.tcl
proc l_shape {margin} {
  set left $margin
  set bottom $margin
  set right [expr {$::width - $margin}]
  set top [expr {$::height - $margin}]
  set inner_x [expr {$::notch_x - $margin}]
  set inner_y [expr {$::notch_y - $margin}]
  return [list $left $bottom $right $bottom $right $inner_y $inner_x $inner_y $inner_x $top $left $top]
}

# The core stands two rows inside the die, so the outer rails and their vias stay whole.
initialize_floorplan -site asap7sc7p5t -die_area [l_shape 0] -core_area [l_shape $core_margin]
source $platform_dir/openRoad/make_tracks.tcl
apply_flow_settings

# WAY TILES
# A tile is two SRAMs whose pin edges face each other across the channel. Bank 0 is mirrored so that its pins,
# on the left edge of the master, turn east.
set channel 12.0
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set tile_width [expr {2 * $ram_width + $channel}]

# Ways 0 and 1 sit in the south leg, way 0 next to the inner corner. Ways 2 and 3 sit in the west leg, way 2
# next to the notch, which leaves a column along the notch for the AXI interface and the buses. The link
# interfaces keep a column west of the strip in the south leg.
set leg_gap 2.0
set south_y [expr {($notch_y - $ram_height) / 2}]
set west_y [expr {$notch_y + $leg_gap}]
set west_right [expr {$leg_gap + 2 * $tile_width}]
set tile_origin [dict create \
  0 [list [expr {$notch_x + $leg_gap}] $south_y] \
  1 [list [expr {$notch_x + $leg_gap + $tile_width}] $south_y] \
  2 [list [expr {$west_right - $tile_width}] $west_y] \
  3 [list [expr {$west_right - 2 * $tile_width}] $west_y]]

set placed_rams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {tile\\?\[(\d)\\?\].*bank_(\d)} $name -> way bank]} {
    error "SRAM $name names no way tile and bank"
  }
  lassign [dict get $tile_origin $way] x y
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$x + $ram_width + $channel}] $y] -orientation R0
  }
  incr placed_rams
}
if {$placed_rams != 8} {
  error "found $placed_rams SRAMs, expected 8"
}

# STRIP
# The east strip of the south leg goes to the flow counter block in the trimmed revision, so no cell stands in it
# here either. Its rows end at the trimmed core's edge, which keeps out logic and taps alike and leaves only the
# east pins and their wires, and the trim moves no cell.
set row_end [ord::microns_to_dbu [expr {$strip_x - $core_margin}]]
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] <= $row_end} {
    continue
  }
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set sites [expr {($row_end - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
}

# PINS
# Horizontal edges take pins on M5 and vertical edges on M4, each on a routing track, in bus order.
proc place_pin_row {names edge low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      south { set layer M5; set location [list [snap $along 0.012 0.048] 0] }
      north { set layer M5; set location [list [snap $along 0.012 0.048] $::height] }
      west  { set layer M4; set location [list 0 [snap $along 0.012 0.048]] }
      east  { set layer M4; set location [list $::width [snap $along 0.012 0.048]] }
    }
    set size [expr {$layer eq "M5" ? {0.024 0.2} : {0.2 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc ports_in_order {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Lookup request and result on the corner quarter's south edge
place_pin_row [ports_in_order req_valid req_key* req_tag* res_valid res_hit res_flow_id* res_tag*] south 2.0 \
  [expr {$notch_x - 2.0}]

# Free-ID and notify on the east edge of the south leg
place_pin_row [ports_in_order fid_valid fid_data* fid_credit ntf_valid ntf_data* ntf_credit] east 15.0 80.0

# AXI4-Lite on the north edge of the west leg
place_pin_row [ports_in_order s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*] north 10.0 120.0

# Clocks, resets and test on the west edge, with both clocks together at mid-height
place_pin_row [ports_in_order scan_in* test_mode scan_en rst_n clk axi_clk axi_rst_n scan_out*] west 10.0 \
  [expr {$height - 10.0}]

# TIE CELLS
# Synthesis leaves one tie cell for each constant, so each load gets its own before placement.
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_$primary_suffix/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_suffix/H]

report_design_area
write_stage 2_1_floorplan
