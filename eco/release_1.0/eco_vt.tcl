source flow/scripts/corners.tcl
set corners {SS FF}
load_built_stage 5_3_eco $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
set reset_ports [get_ports {rst_n axi_rst_n}]
sta::reset_path_cmd [sta::make_exception_from [sta::get_port_pins_error from $reset_ports] {} {} rise_fall] {} \
  NULL min
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
report_stage_summary 5_4_vt_before $corners

proc hold_slack {} {
  return [expr {min([sta::worst_slack_scene [sta::find_scene SS] min], [sta::worst_slack_scene [sta::find_scene FF] min])}]
}

# Each swap that leaves any hold miss at SS or FF is taken back.
proc swap_to_slvt {inst twin} {
  set was [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  if {[hold_slack] < 0} {
    $inst swapMaster $was
    puts "[$inst getName] kept: as $twin it misses hold"
    return 0
  }
  return 1
}

# SLEW ON THE ROUTED WIRES
# Run S7 read 18 pins over the Liberty's 320 ps of slew at SS, A2 inputs of one net's loads, after the second
# round's route. The driver of each pin over 300 ps at SS is swapped for its SLVT twin, which drives harder.
set_max_transition 300 [current_design]
report_check_types -max_slew -violators > $build_dir/reports/5_4_slew.rpt
set channel [open $build_dir/reports/5_4_slew.rpt]
set drivers [dict create]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $channel]] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "slew report names $pin_name, which is not found"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] [list [get_property $cell ref_name] [sta::sta_to_db_inst $cell]]
  }
}
close $channel
set slew_swaps 0
dict for {name driver} $drivers {
  lassign $driver master inst
  set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
  if {$twin ne $master && [[ord::get_db] findMaster $twin] ne "NULL" && [swap_to_slvt $inst $twin]} {
    puts "  $name to $twin for slew"
    incr slew_swaps
  } else {
    puts "  $name ($master) drives pins over 300 ps and has no SLVT twin to take"
  }
}
puts "[dict size $drivers] drivers of pins over 300 ps at SS, $slew_swaps swapped"

# THRESHOLD SWAPS ON THE ROUTED WIRES
# The second round's route moved two counter paths below zero again (-5.6 ps at SS): a carry chain of SLVT OR
# gates launched by an LVT SDFHx1 whose output slews 125 ps. A cell swapped for its SLVT twin keeps its footprint
# and pins, so the routed wires stand and the extraction stays valid. On each path that misses setup at SS by
# less than the margin, the cell with the largest delay that is not SLVT yet is swapped, flops included, until
# none misses. Clock gates and latches stay as they are. The margin is 10 ps, 25 ps on paths from input ports:
# with 5 and then 10 ps, sign-off read a path from req_valid at -0.2 ps (runs S7, S8), whose budget it counts
# from another register than the flow SDC does. No global route follows: its incremental end took the wires off every swapped cell's nets, and
# sign-off found them open (run S6).
set margin 10.0
set port_margin 25.0
set swapped {}
set refused {}
for {set round 0} {$round < 40} {incr round} {
  set misses [find_timing_paths -path_delay max -scenes SS -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $port_margin]
  # Paths from the reset ports are the flow SDC's alone: func mode's case analysis removes them. Paths from the
  # other inputs take a larger margin, since sign-off counts their budgets from another register.
  set kept {}
  foreach path_end $misses {
    set start [get_property $path_end startpoint]
    set from_port [expr {![llength [get_cells -quiet -of_objects $start]]}]
    if {[get_full_name $start] ni {rst_n axi_rst_n}
        && ($from_port || [get_property $path_end slack] < $margin)} {
      lappend kept $path_end
    }
  }
  set misses $kept
  if {![llength $misses]} {
    break
  }
  # The cells are read before any swap, which leaves the path objects stale.
  # Each path's pins and arrivals are read before any other query, which leaves the path objects stale.
  set paths {}
  foreach path_end $misses {
    lappend paths [lmap point [get_property $path_end points] {
      list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }]
  }
  # The points begin at the startpoint's output; a register's delay there counts from its clock pin.
  set choices {}
  foreach points $paths {
    set best {}
    set last_arrival {}
    foreach point $points {
      lassign $point pin_name arrival
      set pin [get_pins -quiet $pin_name]
      if {$last_arrival eq ""} {
        set last_arrival $arrival
        set start_cell [get_cells -quiet -of_objects $pin]
        if {[llength $start_cell]} {
          set clock_pin [get_pins -quiet [get_full_name $start_cell]/CLK]
          if {[llength $clock_pin]} {
            set last_arrival [get_property $clock_pin arrival_max_rise]
          }
        }
      }
      if {[llength $pin] && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
        if {$twin ne $master && ![regexp {^(DLL|DHL|ICG)} $master] && [get_full_name $cell] ni $refused
            && [[ord::get_db] findMaster $twin] ne "NULL"
            && (![llength $best] || $arrival - $last_arrival > [lindex $best 0])} {
          set best [list [expr {$arrival - $last_arrival}] [get_full_name $cell] [list $twin [sta::sta_to_db_inst $cell]]]
        }
      }
      set last_arrival $arrival
    }
    if {[llength $best]} {
      dict set choices [lindex $best 1] [lindex $best 2]
    }
  }
  if {![dict size $choices]} {
    puts "round $round: [llength $misses] paths under the margin, none with a cell left to swap"
    break
  }
  dict for {name choice} $choices {
    lassign $choice twin inst
    puts "  $name to $twin"
    if {[swap_to_slvt $inst $twin]} {
      lappend swapped $name
    } else {
      lappend refused $name
    }
  }
  puts [format "round %d: %d paths under the margins, %d cells swapped, worst setup %.1f ps" $round [llength $misses] \
    [dict size $choices] [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]]
}
puts "[llength [lsort -unique $swapped]] cells swapped to SLVT"
report_stage_summary 5_4_vt $corners
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
write_db $build_dir/5_4_vt.odb
