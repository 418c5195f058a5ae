source flow/scripts/load.tcl
read_libraries SS
read_db $build_dir/3_place.odb
read_sdc constraints/fle_func.sdc
apply_flow_settings
estimate_parasitics -placement
set block [ord::get_db_block]
file mkdir $build_dir/reports

# CELLS AND AREA
# Utilization counts cells, taps and SRAMs over the core polygon, which is the L less its margin.
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0
  for {set index 0} {$index < $count} {incr index} {
    set this [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + [$this x] * [$next y] - [$next x] * [$this y]}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {abs($twice) / 2.0 / $dbu / $dbu}]
}

set logic_cells 0
set slvt_cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr logic_cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core_area [polygon_area [$block getCoreAreaPolygon]]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [open $build_dir/reports/3_place_summary.txt w]
puts $summary [format "placed cells          %d (taps, fill and SRAMs apart)" $logic_cells]
puts $summary [format "cell area             %.1f um2" $cell_area]
puts $summary [format "tap area              %.1f um2" $tap_area]
puts $summary [format "SRAM area             %.1f um2" $macro_area]
puts $summary [format "core area             %.1f um2" $core_area]
puts $summary [format "utilization           %.1f %%" $utilization]
puts $summary [format "SLVT share            %.1f %% (%d cells)" [expr {100.0 * $slvt_cells / $logic_cells}] $slvt_cells]

# TIMING AT SS, FUNCTIONAL MODE
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts $summary [format "setup WNS             %.1f ps" [expr {min(0.0, $setup_slack) * 1e12}]]
puts $summary [format "setup TNS             %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "worst setup slack     %.1f ps" [expr {$setup_slack * 1e12}]]
puts $summary [format "worst hold slack      %.1f ps (ideal clocks)" [expr {$hold_slack * 1e12}]]

# Endpoints within 50 ps of failing, by unit, the unit being the first level of the instance name
set by_unit [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set unit [lindex [split $pin ./] 0]
  regsub {\[\d+\]$} $unit {[*]} unit
  set slack [get_property $path_end slack]
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [list 0 0 0.0 $slack]
  }
  lassign [dict get $by_unit $unit] near failing total worst
  incr near
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set by_unit $unit [list $near $failing $total [expr {min($worst, $slack)}]]
}
puts $summary "\nsetup endpoints within 50 ps, by unit"
puts $summary [format "  %-20s %8s %8s %10s %8s" unit near failing "TNS ps" "WNS ps"]
dict for {unit record} $by_unit {
  puts $summary [format "  %-20s %8d %8d %10.1f %8.1f" $unit {*}$record]
}
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/3_place_electrical.rpt

puts [exec cat $build_dir/reports/3_place_summary.txt]
