source flow/scripts/corners.tcl
source flow/scripts/hold.tcl
set corners {SS FF}
load_built_stage 5_route $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The routed wires, extracted in a session before this one, are read for each corner on its own, so the repair
# sees the wires that sign-off sees.
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_stage_summary 5_2_eco_before $corners

# CELLS BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# RESET PORTS IN SHIFT MODE
# In shift mode the tester drives rst_n and axi_rst_n as data, with no minimum input delay, into the first flop of
# each reset synchronizer. The flow SDC leaves hold from them out, as func needs, and the core's first stage
# missed hold by 61 ps at SS in shift mode (run S1), so here their hold is timed as the shift SDC times it.
set reset_ports [get_ports {rst_n axi_rst_n}]
sta::reset_path_cmd [sta::make_exception_from [sta::get_port_pins_error from $reset_ports] {} {} rise_fall] {} \
  NULL min
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
report_checks -path_delay min -from $reset_ports -group_path_count 2 -format end

# HOLD CELLS ON SETUP PATHS
# Run R8's worst setup path ended in a 92 ps HB4 cell that hold repair had put at its endpoint. Each hold cell
# whose output misses setup at SS becomes a plain buffer, and the hold repair below mends what that leaves with
# buffers, then with delay cells off the setup paths.
global_route -start_incremental
set slow_holds {}
foreach inst [$block getInsts] {
  if {[string match HB*xp67* [[$inst getMaster] getName]]
      && [get_property [get_pins [$inst getName]/Y] slack_max] < 0} {
    lappend slow_holds $inst
  }
}
set plain_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst $slow_holds {
  $inst swapMaster $plain_buffer
}
puts "[llength $slow_holds] hold cells on setup paths made buffers"

# REPAIR
# Slew first: run S1 found 52 pins over the SDC's 320 ps at SS.
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 200 -verbose
repair_timing -hold -hold_margin 5 -max_iterations 200 -verbose
add_hold_delays_off_setup FF eco none

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF CHANGED CELLS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets $net 1
    }
  }
}
foreach net [dict keys $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO rerouted [llength [dict keys $changed_nets]] nets"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_eco_congestion.rpt

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that the repair did not touch. The
# error that reaches Tcl holds only its code, so the pins are read from the stage's log, where the router names
# them. Their nets lose their wires too, and the route runs again, three times at most.
set_thread_count 12
set stage_log $build_dir/5_2_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/5_2_eco_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  flush stdout
  set channel [open $stage_log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  # Every net on a cell within 1 um of such a pin loses its wires, since the pin's own net may have none left.
  set stuck {}
  foreach {line pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set reach [ord::microns_to_dbu 1.0]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach
          || [$box yMin] > $y + $reach} {
        continue
      }
      foreach near [$inst getITerms] {
        set net [$near getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend stuck [$net getName]
        }
      }
    }
  }
  if {$stuck eq {}} {
    error $message
  }
  puts "DRT-1231 on [join $stuck {, }]: wires destroyed, route run again"
  global_route -start_incremental
  global_route -end_incremental
}
set_thread_count 4
set violations 0
if {[file exists $build_dir/reports/5_2_eco_drc.rpt]} {
  set channel [open $build_dir/reports/5_2_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO detailed route left $violations violations"

# The database is written before the extraction below, which would drop the router's patches.
write_db $build_dir/5_2_eco.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
report_stage_summary 5_2_eco $corners
report_checks -path_delay min -from $reset_ports -group_path_count 2 -format end
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/5_2_eco_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $build_dir/reports/5_2_eco_hold.rpt
