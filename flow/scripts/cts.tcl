source flow/scripts/corners.tcl
source flow/scripts/hold.tcl
set corners {SS FF}
read_corner_libraries $corners
read_db $build_dir/3_place.odb
read_sdc constraints/fle_flow.sdc
apply_flow_settings
set block [ord::get_db_block]
file mkdir $build_dir/reports

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs over 100 ps away from their tiles.
# Their clock pins leave the net here and join their tile's tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend srams [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# TREES
# Buffers of the BUFx12 class on M5 and above keep the insertion short. The tree's nets take the default
# double-spacing rule; the short ones lose it below.
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $corners

# LONG CLOCK WIRES
# The tree builder left some nets over 100 um from their driver to their sinks (run R1: a level-4 buffer 110 um
# from its eight leaf buffers, 117 ps and 374 ps slew on global-route parasitics). Each group of sinks more than
# 60 um from its driver gets a buffer at its centre, and a stub still over 60 um gets repeaters along it.
set repeater_master BUFx12f_ASAP7_75t_L
set repeaters 0
proc add_repeater {loads location} {
  set pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $::repeater_master -load_pins $pins -location $location \
    -buffer_name clkrep_$::repeaters -net_name clkrep_net_$::repeaters
  set net [[lindex $loads 0] getNet]
  $net setSigType CLOCK
  incr ::repeaters
  return [[$net getFirstOutput] getInst]
}
proc split_long_clock_nets {limit radius} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set origin [pin_xy $driver]
    set far {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [span $origin [pin_xy $sink]] > $limit} {
        lappend far $sink
      }
    }
    while {[llength $far]} {
      set seed [pin_xy [lindex $far 0]]
      set group {}
      set rest {}
      foreach sink $far {
        if {[span $seed [pin_xy $sink]] <= $radius} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        lassign [pin_xy $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set buffer [add_repeater $group $centre]
      # Repeaters along the stub, from the far end back toward the driver
      set stages [expr {int(ceil([span $origin $centre] / $limit)) - 1}]
      set load [$buffer findITerm A]
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set location [list [expr {[lindex $origin 0] + $fraction * ([lindex $centre 0] - [lindex $origin 0])}] \
                           [expr {[lindex $origin 1] + $fraction * ([lindex $centre 1] - [lindex $origin 1])}]]
        set load [[add_repeater [list $load] $location] findITerm A]
      }
      puts [format "%s: %d sinks %.0f um away, buffered at (%.1f, %.1f) with %d repeaters" [$net getName] \
        [llength $group] [span $origin $centre] {*}$centre $stages]
    }
  }
}
split_long_clock_nets 60.0 25.0
estimate_parasitics -placement
puts "$repeaters clock repeaters added"
report_clock_arrivals $corners

# CLOCK BUFFERS AT THEIR SINKS
# The tree builder leaves some leaf buffers far from their registers. Run S22 found tile 1's victim-word leaves
# and tile 3's access leaves 38 to 52 um from their sinks' centroid; one of them, 44 um from ten registers, read
# 89.2 ps of clock-pin slew at TT once routed (limit 60), where placement parasitics gave it 46 ps at TT. Every
# leaf within 27 um of its sinks routed under 53 ps. A clock buffer that drives registers moves to its sinks'
# centroid when it stands over 20 um from it, or when one of its registers sees over 50 ps at SS (run S4), which
# takes the long wire to its input side, where the driver is stronger.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set leaf_distance 20.0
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
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match BUF* $master] || [string match ICG* $master]} {
      continue
    }
    set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
    incr registers
  }
  if {!$registers} {
    continue
  }
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  lassign [pin_xy $driver] was_x was_y
  set distance [span [list $was_x $was_y] [list $centre_x $centre_y]]
  if {$distance <= $leaf_distance && $worst <= 50.0} {
    continue
  }
  set inst [$driver getInst]
  set x [ord::microns_to_dbu $centre_x]
  set y [ord::microns_to_dbu $centre_y]
  $inst setLocation $x [expr {$y - $y % $row_height}]
  puts [format "%s moved %.1f um from (%.1f, %.1f) to its %d sinks' centroid (%.1f, %.1f), %d registers, worst %.1f ps at SS" \
    [$inst getName] $distance $was_x $was_y $sinks $centre_x $centre_y $registers $worst]
  incr moved_buffers
}
puts "$moved_buffers clock buffers moved to their sinks"
estimate_parasitics -placement

# CLOCK GATE SPREAD
# Run R4: the filter's 16 key clock gates and their root buffers stood in one 3 x 3 um block beside the
# compare logic, and the queue's 14 in another; detailed route spent its last three hours there. Each group is
# laid on a grid of 3 um pitch about its centre, each root buffer beside its gate, and legalization keeps two
# sites free on each side of them.
proc spread_clock_gates {pattern pitch} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    set root {}
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set root [lindex $loads 0]
    }
    lassign [$inst getLocation] x y
    lappend pairs [list [ord::dbu_to_microns $y] [ord::dbu_to_microns $x] $inst $root]
  }
  if {![llength $pairs]} {
    error "no clock gate matches $pattern"
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / [llength $pairs]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / [llength $pairs]}]
  set side [expr {int(ceil(sqrt([llength $pairs])))}]
  set moved {}
  set index 0
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair - - gate root
    set x [expr {$centre_x + ($index % $side - ($side - 1) / 2.0) * $pitch}]
    set y [expr {$centre_y + ($index / $side - ($side - 1) / 2.0) * $pitch}]
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    lappend moved [$gate getName]
    if {$root ne ""} {
      $root setLocation [ord::microns_to_dbu [expr {$x + 1.5}]] [ord::microns_to_dbu $y]
      lappend moved [$root getName]
    }
    incr index
  }
  puts [format "%s: %d clock gates spread about (%.1f, %.1f)" $pattern [llength $pairs] $centre_x $centre_y]
  return $moved
}

# The wide rule buys a clock net under 20 um no delay, and the gates' outputs and short roots sat in the crowded
# windows with it.
proc drop_short_clock_rules {limit} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < $limit} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "wide rule taken off $dropped clock nets under $limit um"
}

set spread [concat [spread_clock_gates {u_filter.g_key*} 3.0] [spread_clock_gates {u_queue.g_slot*} 3.0]]
set_placement_padding -instances [lmap name $spread {sta::find_instance $name}] -left 2 -right 2
drop_short_clock_rules 20.0
estimate_parasitics -placement
report_clock_arrivals $corners

# AXI CLOCK DELAY
# The chip delivers both clocks with matched arrivals, and crossings are timed as one core period, so the AXI
# tree, which has a tenth of the core's sinks, is lengthened at its root until the two means agree at SS. The
# loop watches the arrival at the tree's first buffer, which every AXI register follows.
set axi_port [$block findBTerm axi_clk]
set root_input [lindex [lmap iterm [[$axi_port getNet] getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}] 0]
set axi_delays 0
proc add_axi_delay {} {
  set port [[ord::get_db_block] findBTerm axi_clk]
  set y [ord::dbu_to_microns [[$port getBBox] yMin]]
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name axi_clk_delay_$::axi_delays -location [list [expr {3.0 + $::axi_delays}] $y]
  estimate_parasitics -placement
  incr ::axi_delays
}

set gap [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival axi_clk SS]}]
set start [get_property [sta::find_pin $root_input] arrival_max_rise]
set rise 0.0
set step 17.0
while {$gap - $rise > $step / 2} {
  add_axi_delay
  set step [expr {[get_property [sta::find_pin $root_input] arrival_max_rise] - $start - $rise}]
  set rise [expr {$rise + $step}]
}
if {[mean_clock_arrival clk SS] - [mean_clock_arrival axi_clk SS] > $step / 2} {
  add_axi_delay
}
puts [format "AXI tree lengthened by %d buffers, %.1f ps from the core mean at SS, %.1f ps at FF" $axi_delays \
  [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival axi_clk SS]}] \
  [expr {[mean_clock_arrival clk FF] - [mean_clock_arrival axi_clk FF]}]]

# USEFUL SKEW
# The slot counter in the insert engine decodes into the enables of the filter's key clock gates and into the
# hash stage. A clock gate sees its clock some 130 ps before the registers behind it, so those enables missed
# by up to 210 ps once the tree was built. The counter's two flops are clocked about 180 ps early, which paths
# into the counter (230 ps of slack) can give. They get a leaf buffer of their own whose input moves up the tree.
set counter_pins {}
foreach inst [$block getInsts] {
  if {[string match u_engine.slot_count* [$inst getName]]} {
    lappend counter_pins [$inst findITerm CLK]
  }
}
set counter_name [[[lindex $counter_pins 0] getInst] getName]/CLK
set counter_target [expr {[late_arrival $counter_name] - 180.0}]
set counter_leaf [add_leaf_buffer skew_leaf_0 $counter_pins]
estimate_parasitics -placement
retap [$counter_leaf findITerm A] \
  [expr {$counter_target - [late_arrival $counter_name] + [late_arrival skew_leaf_0/A]}]
estimate_parasitics -placement
puts [format "slot counter clocked %.1f ps from its target at SS" [expr {[late_arrival $counter_name] - $counter_target}]]

# PORT REGISTERS
add_port_leaf_buffers 12.0 8
estimate_parasitics -placement
balance_port_leaf_buffers 10.0 placement
report_clock_arrivals $corners

# SRAM CLOCK LEAD
# Each SRAM is clocked 30 to 70 ps ahead of its tile's registers at SS by both measures, late and midway, which
# gives the read and compare that time. A buffer at its clock pin is fed from the ungated core tree, from the
# net and in the threshold flavor that land both leads nearest 50 ps. The flavor moves the lead by about 6 ps
# (SLVT) and -10 to -13 ps (RVT) against LVT, finer than the 15 to 30 ps between candidate nets; run E8 found
# the flavors needed only after the ECO stages, and the hold repair below now pays for their cost.
set lead 50.0
set buffer_flavors {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R}

# The candidates for a tile are the ungated nets above its registers. A gated branch is followed up through
# its clock gate, and the nets below the gate are dropped.
proc tile_tree_nets {way} {
  set prefix "g_tile\\\[$way\\\]"
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string first $prefix [$inst getName]] != 0 || $clock_pin eq "NULL"} {
      continue
    }
    set chain {}
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
      lappend chain $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set chain {}
        set net [[$cell findITerm CLK] getNet]
      } elseif {[string match BUF* $master]} {
        set net [[$cell findITerm A] getNet]
      } else {
        break
      }
    }
    foreach net $chain {
      dict set found $net 1
    }
  }
  return [dict keys $found]
}

set tile_means [tile_clock_means]
foreach entry $srams {
  lassign $entry sram
  set name [$sram getName]
  regexp {^g_tile\\\[(\d)} $name -> way
  set target [expr {[lindex [dict get $tile_means $way] 0] - $lead}]

  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set buffer_name [regsub -all {[\\\[\]]} [string map {. _} $name] ""]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_flavors 0]] $buffer_name]
  $buffer setLocation $x [expr {$y - $y % $row_height}]
  $buffer setPlacementStatus PLACED
  set buffer_output [odb::dbNet_create $block $buffer_name]
  $buffer_output setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_output
  $clock_pin connect $buffer_output

  # A candidate net is tapped at its sink nearest the pin, where its arrival is known. The stub to the buffer
  # adds about 0.0017 ps per um squared on M5, and the buffer about 45 ps at SS into the SRAM's 25 fF. Stubs
  # over 100 um loaded the upper tree enough to move the port registers by 10 ps.
  set ranked {}
  foreach net [tile_tree_nets $way] {
    set nearest {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      }
    }
    lassign $nearest distance tap
    if {$distance > 90.0} {
      continue
    }
    set estimate [expr {[late_arrival $tap] + 0.0017 * $distance * $distance + 45.0}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }
  if {![llength $ranked]} {
    error "no tree net of tile $way within 90 um of the clock pin of $name"
  }
  set ranked [lsort -real -index 0 $ranked]

  # The four nearest candidates in LVT, then the best of them in the other flavors. The choice keeps the worse of
  # the two leads nearest 50 ps.
  set best {}
  set tries [lmap candidate [lrange $ranked 0 3] {list [lindex $candidate 1] [lindex $buffer_flavors 0]}]
  set nets [llength $tries]
  for {set index 0} {$index < [llength $tries]} {incr index} {
    lassign [lindex $tries $index] net flavor
    [$buffer findITerm A] connect $net
    $buffer swapMaster [[ord::get_db] findMaster $flavor]
    estimate_parasitics -placement
    lassign [sram_lead $name $tile_means] late_lead midway_lead
    set miss [expr {max(abs($late_lead - $lead), abs($midway_lead - $lead))}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $net $flavor]
    }
    if {$index == $nets - 1} {
      lappend tries {*}[lmap flavor [lrange $buffer_flavors 1 end] {list [lindex $best 1] $flavor}]
    }
  }
  [$buffer findITerm A] connect [lindex $best 1]
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  estimate_parasitics -placement
  puts [format "%s fed from %s by %s, leads %.1f ps late and %.1f ps midway at SS" $name \
    [[lindex $best 1] getName] [lindex $best 2] {*}[sram_lead $name $tile_means]]
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of each clock's registers, so the constraints are read again now
# that the tree exists.
set ::clock_tree_built 1
read_sdc constraints/fle_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at SS and hold at both corners, the reset ports as the shift SDC times them. The HB delay
# cells are freed for hold only, where they serve the SRAM inputs behind the clock lead; those that repair
# leaves go off the setup paths.
time_reset_ports_as_shift
repair_timing -setup -repair_tns 100 -max_iterations 500 -verbose
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 10 -max_iterations 300 -verbose
add_hold_delays_off_setup FF cts placement
set_dont_use [get_lib_cells */HB*xp67*]

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
# The tree's and the repair's cells join the supply nets here, so that a power analysis of this stage sees them.
global_connect

# REPORTS
report_clock_arrivals $corners $build_dir/reports/4_cts_tree.txt
report_sram_leads $build_dir/reports/4_cts_tree.txt
report_stage_summary 4_cts $corners
report_clock_skew -setup -scenes SS > $build_dir/reports/4_cts_skew.rpt
report_clock_skew -hold -scenes FF >> $build_dir/reports/4_cts_skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/4_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $build_dir/reports/4_cts_hold.rpt

write_db $build_dir/4_cts.odb
