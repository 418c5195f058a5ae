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

# Global route follows every net that changes from here on.
global_route -start_incremental

# SCAN PORT REGISTERS
# Sign-off times each chain's first and last register against scan_in and scan_out in func mode and holds them
# to the clock's mean like every port register. The tree stage's list leaves the scan ports out, and run S4 read
# u_lookup.filter_key[39], the head of a chain, 59.7 ps late. A scan port register over 30 ps from its clock's
# mean at SS gets a leaf buffer of its own, whose input is moved within its tree segment toward the mean.
proc scan_port_registers {} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set pins {}
  foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
      set registers [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach register $registers {
      set name [get_full_name $register]
      if {[dict exists $clock_pins $name]} {
        lappend pins [dict get $clock_pins $name]
      }
    }
  }
  return [lsort -unique $pins]
}

set scan_pins [scan_port_registers]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set scan_leaves 0
foreach clock {clk axi_clk} {
  set mean [mean_clock_arrival $clock SS]
  dict for {pin by_corner} [dict get $latencies $clock] {
    set pin_name [get_full_name $pin]
    set offset [expr {[dict get $by_corner SS] * 1e12 - $mean}]
    if {$pin_name ni $scan_pins || abs($offset) <= 30.0} {
      continue
    }
    set buffer [add_leaf_buffer scan_leaf_$scan_leaves [list [db_iterm $pin_name]]]
    set input [$buffer findITerm A]
    set offset [expr {[late_arrival $pin_name] - $mean}]
    retap $input [expr {[late_arrival scan_leaf_$scan_leaves/A] - $offset}]
    puts [format "%s was %.1f ps from %s's mean, now %.1f ps on scan_leaf_%d fed from %s" $pin_name \
      [expr {[dict get $by_corner SS] * 1e12 - $mean}] $clock [expr {[late_arrival $pin_name] - $mean}] \
      $scan_leaves [[$input getNet] getName]]
    incr scan_leaves
  }
}
puts "$scan_leaves scan port registers on leaf buffers of their own"

# CLOCK BUFFERS AWAY FROM THEIR SINKS
# Run S4 read 76.6 ps of clock-pin slew at TT (limit 60) on tile 1's access word: the tree had left the net's
# BUFx8 about 40 um from its 14 registers. A clock buffer whose sinks are all registers and see over 60 ps of slew
# at SS moves to their centroid, which takes the wire to its input side, where the driver is stronger.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match BUF* [[$inst getMaster] getName]]
        || [string match ICG* [[$inst getMaster] getName]]} {
      set registers_only 0
      break
    }
    set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {!$registers_only || !$sinks || $worst <= 60.0} {
    continue
  }
  set inst [$driver getInst]
  set x [ord::microns_to_dbu [expr {$sum_x / $sinks}]]
  set y [ord::microns_to_dbu [expr {$sum_y / $sinks}]]
  lassign [pin_xy $driver] was_x was_y
  $inst setLocation $x [expr {$y - $y % $row_height}]
  puts [format "%s moved from (%.1f, %.1f) to its %d sinks' centroid (%.1f, %.1f), worst sink slew %.1f ps at SS" \
    [$inst getName] $was_x $was_y $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] $worst]
  incr moved_buffers
}
puts "$moved_buffers clock buffers moved to their sinks"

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
# Unchanged cells are locked, so only new, resized and moved cells move. Those get a site of padding on each side:
# run E3's route stopped on a flop's pin without an access point (DRT-1231) among cells that its repair had
# placed, and a cell abutting a new neighbour can lose its pin access pattern.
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
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "[llength $padded] new, resized or moved cells legalized among [llength $locked] locked"

# WIRES OF CHANGED CELLS
# Every net on a new, resized or moved cell loses its wires and is routed again, and so does every net that the
# detailed route's last marker report names (run R9 left one marker, net _07105_ against the notch).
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
set channel [open $build_dir/reports/5_route_drc.rpt]
foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed_nets $net 1
    puts "net $net_name named by a route marker is routed again"
  }
}
close $channel
foreach net [dict keys $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO rerouted [llength [dict keys $changed_nets]] nets"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_eco_congestion.rpt

# The detailed route runs in sessions of its own (route_eco_drt.tcl): a second route in the session of a failed
# one started from 29,642 markers in run E3, not from the first attempt's state.
write_db $build_dir/5_2_eco_placed.odb
