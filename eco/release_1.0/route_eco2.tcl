source flow/scripts/corners.tcl
source flow/scripts/hold.tcl
source flow/scripts/outline.tcl
set corners {SS FF}
load_built_stage 5_2_eco $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The first round's routed wires, extracted by its report session. Its detailed route rerouted 823 nets and
# stripped 122 more, and run E4 read -11.8 ps of setup at SS and -1.9 ps of hold at FF on them after a repair
# that had closed both on the wires before it. This round repairs with margins for that drift.
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
report_stage_summary 5_3_eco_before $corners

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# RESET PORTS IN SHIFT MODE
# Timed for hold as the shift SDC times them, as in the first round.
set reset_ports [get_ports {rst_n axi_rst_n}]
sta::reset_path_cmd [sta::make_exception_from [sta::get_port_pins_error from $reset_ports] {} {} rise_fall] {} \
  NULL min
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]

# REPAIR
# Sizing, threshold swaps and pin swaps only, which the first round's setup repair also used alone. The routes
# that the first round left in the database do not reach every pin of some nets, and a buffering move stopped on
# one of them with RSZ-0074 (u_counters.counters[32]'s output); without the incremental global route, the
# resizer's first cell swap crashed in the global router's callback.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 200 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 8 -max_iterations 200 -verbose
add_hold_delays_off_setup FF eco2 none

# NOTCH EDGE
# The notch's obstruction starts at y 97.5, off the M2 track grid, and runs R9 and E4 both left one marker: the
# M3 end of a V2 via on the last M2 track below it stood 16 nm from it. The M3 obstruction is extended down to
# that track, so no via lands on it and the next track's via stands 22 nm clear.
set m2_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
set notch_bottom [ord::microns_to_dbu $notch_y]
set last_track 0
foreach y [$m2_grid getGridY] {
  if {$y <= $notch_bottom && $y > $last_track} {
    set last_track $y
  }
}
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M3] [ord::microns_to_dbu $notch_x] $last_track \
  [$die xMax] $notch_bottom
puts [format "M3 obstruction under the notch from y %.3f to %.3f um" [ord::dbu_to_microns $last_track] $notch_y]

# LEGALIZATION
# As in the first round: unchanged cells locked, changed ones padded by a site on each side.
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
puts "[llength $padded] new, resized or moved cells legalized among [llength $locked] locked"

# WIRES AROUND CHANGED CELLS
# The first round's route stopped twice on pins without access points (DRT-1231), each within 2.3 um of a cell
# that its repair had changed, on nets that it had not touched. Here every net on a cell within 3 um of a changed
# cell loses its wires with the changed cells' own nets, and so does the net that the last marker names.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed [$inst getBBox]
  }
}
set reach [ord::microns_to_dbu 3.0]
set strip_nets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach near $changed {
    if {[$box xMax] >= [$near xMin] - $reach && [$box xMin] <= [$near xMax] + $reach
        && [$box yMax] >= [$near yMin] - $reach && [$box yMin] <= [$near yMax] + $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set strip_nets $net 1
        }
      }
      break
    }
  }
}
set channel [open $build_dir/reports/5_2_eco_drc.rpt]
foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set strip_nets $net 1
    puts "net $net_name named by a route marker is routed again"
  }
}
close $channel
foreach net [dict keys $strip_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[llength $changed] changed cells, [dict size $strip_nets] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt
write_db $build_dir/5_3_eco_placed.odb
