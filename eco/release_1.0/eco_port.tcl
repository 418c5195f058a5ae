source flow/scripts/corners.tcl
set corners {SS FF}

# LOAD AS SIGN-OFF DOES
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. The
# earlier stages read the flow SDC before any parasitics, so their pick came from unwired clock nets, and run S9
# read three req_valid paths at -0.5 ps. The threshold swaps had also taken every startpoint for a cell, since
# get_cells of a port gives the top cell, and so held these paths to the register margin. Here the functional SDC
# is read after the split stage's own extraction, for both corners; with both loaded, the reference is the
# register nearest the mean at both, which may differ from sign-off's pick at one corner by a few ps.
read_corner_libraries $corners
read_db $build_dir/5_5_split.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_5_split.spef
}
set ::clock_tree_built 1
read_sdc constraints/fle_func.sdc
apply_flow_settings
set_propagated_clock [all_clocks]
foreach clock {clk axi_clk} {
  foreach corner $corners {
    puts [format "%s mean arrival at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
foreach reference [array names ::clock_arrival::chosen] {
  puts "budget reference $reference"
}
report_stage_summary 5_6_port_before $corners

# PORT PATH SWAPS
# On each path from an input port with less than the margin of 8 ps at SS, the cell with the largest delay that is not
# SLVT yet is swapped for its SLVT twin, which keeps footprint, pins and wires. Hold buffers, clock gates and
# latches stay. A swap that takes hold at SS or FF below where it stood is taken back.
set margin 8.0
proc hold_slack {} {
  return [expr {min([sta::worst_slack_scene [sta::find_scene SS] min], [sta::worst_slack_scene [sta::find_scene FF] min])}]
}
set hold_floor [expr {min(0.0, [hold_slack])}]
puts [format "hold before the swaps: %.1f ps" [expr {[hold_slack] * 1e12}]]

set swapped {}
set refused {}
for {set round 0} {$round < 20} {incr round} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 4 \
                      -slack_max $margin] {
    if {![llength [get_ports -quiet [get_full_name [get_property $path_end startpoint]]]]} {
      continue
    }
    lappend paths [lmap point [get_property $path_end points] {
      list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }]
  }
  if {![llength $paths]} {
    break
  }
  # Each path's pins and arrivals are read before any swap, which leaves the path objects stale.
  set choices {}
  foreach points $paths {
    set best {}
    set last_arrival {}
    foreach point $points {
      lassign $point pin_name arrival
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] && $last_arrival ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
        if {$twin ne $master && ![regexp {^(DLL|DHL|ICG)} $master] && ![string match hold* [get_full_name $cell]]
            && [get_full_name $cell] ni $refused && [[ord::get_db] findMaster $twin] ne "NULL"
            && (![llength $best] || $arrival - $last_arrival > [lindex $best 0])} {
          set best [list [expr {$arrival - $last_arrival}] [get_full_name $cell] $twin [sta::sta_to_db_inst $cell]]
        }
      }
      set last_arrival $arrival
    }
    if {[llength $best]} {
      dict set choices [lindex $best 1] [lrange $best 2 3]
    }
  }
  if {![dict size $choices]} {
    puts "round $round: [llength $paths] port paths under the margin, none with a cell left to swap"
    break
  }
  dict for {name choice} $choices {
    lassign $choice twin inst
    set was [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    if {[hold_slack] < $hold_floor} {
      $inst swapMaster $was
      lappend refused $name
      puts "  $name kept: as $twin it misses hold"
    } else {
      lappend swapped $name
      puts "  $name to $twin"
    }
  }
  puts [format "round %d: %d port paths under %.0f ps, worst setup %.1f ps" $round [llength $paths] $margin \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]]
}
puts "[llength [lsort -unique $swapped]] cells swapped to SLVT"
puts [format "hold after the swaps: %.1f ps" [expr {[hold_slack] * 1e12}]]

# SRAM CLOCK LEADS
# The specification holds each SRAM's clock 30 to 70 ps ahead of its tile's flops at SS. Run S14 read tile 0's
# SRAMs at 29.2 and 29.9 ps midway between early and late arrival, and tile 3 bank 1 at 70.3 ps on late
# arrivals (own clock report). Each SRAM has a clock buffer of its own, so its threshold moves the lead alone:
# SLVT for a lead within 2 ps of the band's bottom by either measure, RVT for one within 2 ps of its top; the
# margin covers this session's parasitics, read before fill, which put tile 0 1.7 ps higher than run S14 did.
# A later SRAM clock costs hold on the SRAM's inputs, so a swap that leaves under 3 ps of hold is taken back.
proc late_arrival_ps {pin} {
  return [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival] * 1e12}]
}
proc sram_leads {} {
  set late [dict create]
  set midway [dict create]
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [get_full_name $pin]
    dict set late $name [late_arrival_ps $pin]
    dict set midway $name [expr {[dict get $by_corner SS] * 1e12}]
  }
  set leads [dict create]
  foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
    set name [get_full_name $cell]
    regexp {^(.*\.)u_bank_\d} $name -> tile
    set pin [sta::find_pin $name/clk]
    set sram_midway [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS] * 1e12}]
    set late_times {}
    set midway_times {}
    dict for {flop time} $late {
      if {[string first $tile $flop] == 0} {
        lappend late_times $time
        lappend midway_times [dict get $midway $flop]
      }
    }
    dict set leads $name [list \
      [expr {[tcl::mathop::+ {*}$late_times] / [llength $late_times] - [late_arrival_ps $pin]}] \
      [expr {[tcl::mathop::+ {*}$midway_times] / [llength $midway_times] - $sram_midway}] \
      [sta::sta_to_db_inst $cell]]
  }
  return $leads
}
set block [ord::get_db_block]
dict for {name lead} [sram_leads] {
  lassign $lead late_lead midway_lead sram
  set buffer [[[$sram findITerm clk] getNet] getFirstOutput]
  set buffer [$buffer getInst]
  set master [[$buffer getMaster] getName]
  set twin $master
  if {min($late_lead, $midway_lead) < 32.0} {
    set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
  } elseif {max($late_lead, $midway_lead) > 68.0} {
    set twin [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}]
  }
  puts [format "%-34s lead %.1f ps late, %.1f ps midway, buffer %s %s" $name $late_lead $midway_lead \
    [$buffer getName] $master]
  if {$twin ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $twin]
    if {[hold_slack] < 3e-12} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      puts "  [$buffer getName] kept: as $twin it misses hold"
    } else {
      puts "  [$buffer getName] to $twin"
    }
  }
}
dict for {name lead} [sram_leads] {
  puts [format "%-34s lead %.1f ps late, %.1f ps midway" $name {*}[lrange $lead 0 1]]
}
puts [format "hold after the SRAM clock swaps: %.1f ps" [expr {[hold_slack] * 1e12}]]
report_stage_summary 5_6_port $corners
report_checks -path_delay max -scenes SS -from [all_inputs] -group_path_count 5 -format end
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
write_db $build_dir/5_6_port.odb
