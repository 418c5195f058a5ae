set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# CLOCK TREES
# The tree of a clock pin is the port behind it and, behind a clock gate, that gate. Buffers are looked through.
proc clock_driver {net} {
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  error "clock net [$net getName] has no driver"
}

proc clock_tree {net} {
  lassign [clock_driver $net] kind driver
  if {$kind eq "port"} {
    return [list $driver ""]
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    lassign [clock_tree [[$driver findITerm CLK] getNet]] root
    return [list $root [$driver getName]]
  }
  if {[string match BUF* $master]} {
    return [clock_tree [[$driver findITerm A] getNet]]
  }
  error "clock net [$net getName] is driven by $master"
}

# A step between two scan cells needs a lockup latch when it crosses between the core and AXI trees, or when it
# lands on a gated branch other than its own, which the tree builder balances only roughly.
proc needs_lockup {launch capture} {
  lassign $launch launch_root launch_gate
  lassign $capture capture_root capture_gate
  if {$launch_root ne $capture_root} {
    return 1
  }
  return [expr {$capture_gate ne "" && $capture_gate ne $launch_gate}]
}

# ORDER
# A serpentine through 10 um stripes orders the flops by placement, and the order is cut into equal chains.
# Inside a chain the flops of each clock tree are kept together, so that the chain changes tree rarely. Gated
# branches of a root come before its free branch, because the step back to the free branch needs no latch.
set stripe [ord::microns_to_dbu 10]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $stripe}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $along $inst [clock_tree [[$inst findITerm CLK] getNet]]]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set trees {}
  set members [dict create]
  foreach flop [lrange $flops $first $last] {
    set tree [lindex $flop 3]
    if {$tree ni $trees} {
      lappend trees $tree
    }
    dict lappend members $tree [lindex $flop 2]
  }
  set roots {}
  foreach tree $trees {
    if {[lindex $tree 0] ni $roots} {
      lappend roots [lindex $tree 0]
    }
  }
  set ordered {}
  foreach root $roots {
    set gated {}
    foreach tree $trees {
      if {[lindex $tree 0] eq $root && [lindex $tree 1] ne ""} {
        lappend gated $tree
      }
    }
    foreach tree [concat $gated [list [list $root ""]]] {
      if {![dict exists $members $tree]} {
        continue
      }
      foreach inst [dict get $members $tree] {
        lappend ordered [list $inst $tree]
      }
    }
  }
  lappend chains $ordered
}

# STITCH
set latch_master [$db findMaster DLLx1_ASAP7_75t_$primary_suffix]
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set data_net [$scan_in getNet]
  if {$data_net eq "NULL"} {
    set data_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $data_net
  }
  set previous {}
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength [lindex $chains $chain]]"

  foreach element [lindex $chains $chain] {
    lassign $element inst tree
    if {$previous ne "" && [needs_lockup [lindex $previous 1] $tree]} {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $data_net
      set data_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $data_net
      puts $report "  latch [$latch getName]"
      incr lockups
    }
    [$inst findITerm SI] connect $data_net
    set data_net [[$inst findITerm QN] getNet]
    puts $report "  flop [$inst getName]"
    set previous $element
  }

  # The RTL ties scan_out low. The tie cell goes, and the port joins the last flop's output.
  set tie_net [$scan_out getNet]
  $scan_out connect $data_net
  set tie_pins [$tie_net getITerms]
  if {[llength $tie_pins] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex $tie_pins 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
close $report

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "Stitched $total flops into $chain_count chains of [lsort -integer -unique $lengths] with $lockups lockup latches"
