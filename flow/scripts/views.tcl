source flow/scripts/corners.tcl
set view $::env(FLE_VIEW)
set handoff_dir $::env(FLE_HANDOFF)
file mkdir $handoff_dir

# SESSION
# Each Liberty view is written in a session with only its own corner loaded, because with SS and FF loaded
# together the fast view took the slow clock-to-output.
if {$view in {SS TT FF}} {
  set corner $view
  set mode func
} else {
  set corner SS
  set mode $view
}
read_corner_libraries [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1

# ABSTRACT
# The abstract obstructs the die's whole box on every used layer, which would close the notch to the chip. Each
# such obstruction is replaced by the outline's rectangles, one for each horizontal slab of the die polygon.
if {$view eq "func"} {
  set lef_file $handoff_dir/fle_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set count [$points size]
  set sides {}
  set levels {}
  for {set index 0} {$index < $count} {incr index} {
    set this [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    lappend levels [$this y]
    if {[$this x] == [$next x]} {
      lappend sides [list [$this x] [expr {min([$this y], [$next y])}] [expr {max([$this y], [$next y])}]]
    }
  }
  set levels [lsort -integer -unique $levels]
  set outline {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set crossings {}
    foreach side $sides {
      lassign $side x bottom top
      if {$bottom <= $low && $top >= $high} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend outline [join [lmap value [list $left $low $right $high] {format %.3f [expr {double($value) / $dbu}]}]]
    }
  }

  set die [$block getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  set channel [open $lef_file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set in_obstructions 0
  set replaced 0
  set kept {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set whole 1
      foreach found [list $x0 $y0 $x1 $y1] expected $box {
        if {abs($found - $expected) > 0.001} {
          set whole 0
        }
      }
      if {$whole} {
        foreach rectangle $outline {
          lappend kept "${indent}RECT  $rectangle ;"
        }
        incr replaced
        continue
      }
    }
    lappend kept $line
  }
  if {!$replaced} {
    error "the abstract has no obstruction over the whole die to cut back to the outline"
  }
  set channel [open $lef_file w]
  puts $channel [join $kept \n]
  close $channel
  puts "abstract: $replaced obstructions cut to the outline ([join $outline {, }])"
}

# PARASITICS
# The kit has one set of extraction rules, so the three corners' SPEF carry the same wires. Each is extracted in
# its own corner's session and read back, so that the Liberty view is timed on exactly the SPEF beside it.
# The mode sessions come after the corners and read the SS extraction, so that the port budgets' reference
# registers are chosen on the routed wires.
if {$view in {SS TT FF}} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/fle_top_$corner.spef
  read_spef -corner $corner $handoff_dir/fle_top_$corner.spef
} else {
  read_spef -corner $corner $handoff_dir/fle_top_SS.spef
}

# CONSTRAINTS
# The Liberty views are timed without set_driving_cell, which write_timing_model would otherwise count into every
# arc, so the chip's own clock driver would be counted twice.
set sdc_file constraints/fle_$mode.sdc
if {$view in {SS TT FF}} {
  set channel [open $sdc_file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
  close $channel
  set sdc_file $build_dir/views_$mode.sdc
  set channel [open $sdc_file w]
  puts $channel [join $lines \n]
  close $channel
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# VIEWS
if {$view in {SS TT FF}} {
  # The model takes the clock latency inside the block, measured from the port.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name fle_top_$corner -cell_name fle_top $handoff_dir/fle_top_$corner.lib
} else {
  write_sdc -no_timestamp $handoff_dir/fle_top_$mode.sdc
}
