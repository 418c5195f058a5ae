source flow/scripts/corners.tcl
set corners {SS FF}
load_built_stage 5_4_vt $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The threshold swaps kept every wire, so the second round's extraction stands.
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NETS OVER THE SLEW LIMIT
# Run S8 read 10 pins at up to 328.4 ps of slew at SS against the Liberty's 320, all loads of net8547: a BUFx6f
# (SLVT since the swaps) driving 72 pins over 29 x 9 um, where the wire sets the slew (327 ps at FF too). A net
# whose loads see over 300 ps at SS gets a second buffer of its driver's kind for the half of its loads
# farthest from the driver, placed at their centroid.
global_route -start_incremental
set_max_transition 300 [current_design]
report_check_types -max_slew -violators > $build_dir/reports/5_5_slew.rpt
set channel [open $build_dir/reports/5_5_slew.rpt]
set nets [dict create]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $channel]] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "slew report names $pin_name, which is not found"
  }
  dict set nets [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_net [get_nets -of_objects $pin]]
}
close $channel
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
  }
  set loads [lsort -integer -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach load $far {
    lassign $load distance x y iterm
    incr sum_x $x
    incr sum_y $y
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set master [[$driver getInst] getMaster]
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -load_pins $pins -location [list $x $y] \
    -buffer_name slew_split_$count -net_name slew_split_${count}_y
  puts [format "%s: %d of %d loads on slew_split_%d (%s) at (%.1f, %.1f)" $name [llength $far] [llength $loads] \
    $count [$master getName] $x $y]
  incr count
}
puts "$count nets split"

# LEGALIZATION
# As in the ECO rounds: unchanged cells locked, new ones padded by a site on each side.
set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend padded [sta::find_instance $name]
  }
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The incremental global route takes the wires off the changed nets and routes them again; the detailed route
# runs in sessions of its own.
global_route -end_incremental -congestion_report_file $build_dir/reports/5_5_split_congestion.rpt
report_check_types -max_slew -violators
write_db $build_dir/5_5_split_placed.odb
