set failures 0

proc result {passed text} {
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "KEPT EDGES FAIL ($::failures)"
    exit 1
  }
  puts "KEPT EDGES PASS"
  exit 0
}

# DATABASES
set blocks {}
foreach revision {base trim} variable {FLE_BASE_DB FLE_TRIM_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    result 0 "$revision database readable ([expr {[info exists ::env($variable)] ? $::env($variable) : "$variable unset"}])"
    finish
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $::env($variable)} message] || [$database getChip] eq "NULL"} {
    result 0 "$revision database $::env($variable) read ($message)"
    finish
  }
  dict set blocks $revision [[$database getChip] getBlock]
}

# PINS BY EDGE
# Each signal pin is filed under the edge of the die's bounding box that it touches. A pin on an edge of the
# polygon that is not on the box is on the notch.
proc polygon_edges {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  set count [$points size]
  for {set index 0} {$index < $count} {incr index} {
    set from [$points get $index]
    set to [$points get [expr {($index + 1) % $count}]]
    if {[$from x] != [$to x] || [$from y] != [$to y]} {
      lappend edges [list [$from x] [$from y] [$to x] [$to y]]
    }
  }
  return $edges
}

proc on_edge {box edge} {
  lassign $edge x1 y1 x2 y2
  if {$x1 == $x2} {
    return [expr {([$box xMin] == $x1 || [$box xMax] == $x1) && [$box yMax] > min($y1, $y2)
                  && [$box yMin] < max($y1, $y2)}]
  }
  return [expr {([$box yMin] == $y1 || [$box yMax] == $y1) && [$box xMax] > min($x1, $x2)
                && [$box xMin] < max($x1, $x2)}]
}

proc pins_by_edge {block} {
  set die [$block getDieArea]
  set pins [dict create south {} north {} east {} west {} notch {} inside {}]
  set notch_edges {}
  foreach edge [polygon_edges $block] {
    lassign $edge x1 y1 x2 y2
    if {!($x1 == $x2 && ($x1 == [$die xMin] || $x1 == [$die xMax]))
        && !($y1 == $y2 && ($y1 == [$die yMin] || $y1 == [$die yMax]))} {
      lappend notch_edges $edge
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach edge $notch_edges {
          if {[on_edge $box $edge]} {
            dict lappend pins notch $name
          }
        }
      }
    }
    if {[llength $shapes] != 1} {
      dict lappend pins inside "$name ([llength $shapes] shapes)"
      continue
    }
    lassign [lindex $shapes 0] layer left bottom right top
    if {$bottom == [$die yMin]} {
      set side south
    } elseif {$top == [$die yMax]} {
      set side north
    } elseif {$right == [$die xMax]} {
      set side east
    } elseif {$left == [$die xMin]} {
      set side west
    } else {
      dict lappend pins inside $name
      continue
    }
    dict lappend pins $side [list $name {*}[lindex $shapes 0]]
  }
  return $pins
}

set base [pins_by_edge [dict get $blocks base]]
set trim [pins_by_edge [dict get $blocks trim]]

# STRIP
set base_width [[[dict get $blocks base] getDieArea] dx]
set strip [expr {$base_width - [[[dict get $blocks trim] getDieArea] dx]}]
set expected [expr {round(0.06 * $base_width)}]
result [expr {$strip == $expected}] [format "strip is %d dbu, 6%% of the base width is %d" $strip $expected]

# KEPT EDGES
# South, north and west pins are the same in name, layer, shape and place.
foreach side {south north west} {
  set before [lsort -index 0 [dict get $base $side]]
  set after [lsort -index 0 [dict get $trim $side]]
  set differences 0
  foreach pin $before {
    set name [lindex $pin 0]
    set match [lsearch -inline -exact -index 0 $after $name]
    if {$match ne $pin} {
      puts "FAIL  $side pin $name: base {[lrange $pin 1 end]}, trim {[lrange $match 1 end]}"
      incr differences
    }
  }
  foreach pin $after {
    if {[lsearch -exact -index 0 $before [lindex $pin 0]] < 0} {
      puts "FAIL  $side pin [lindex $pin 0] only in the trimmed revision"
      incr differences
    }
  }
  result [expr {$differences == 0 && [llength $before] > 0}] \
    "[llength $before] $side pins identical in both revisions ($differences differ)"
}

# EAST EDGE
# The east pins keep their order from south to north, their layer, y and shape, and move west by the strip.
set before [lsort -integer -index 3 [dict get $base east]]
set after [lsort -integer -index 3 [dict get $trim east]]
set differences 0
foreach pin $before moved $after {
  lassign $pin name layer left bottom right top
  set shifted [list $name $layer [expr {$left - $strip}] $bottom [expr {$right - $strip}] $top]
  if {$moved ne $shifted} {
    puts "FAIL  east pin $name: expected {[lrange $shifted 1 end]}, trim has [lindex $moved 0] {[lrange $moved 1 end]}"
    incr differences
  }
}
result [expr {$differences == 0 && [llength $before] > 0}] \
  "[llength $before] east pins in order, on the same layer and y, moved $strip dbu west ($differences differ)"

# NOTCH AND STRAY PINS
foreach revision {base trim} {
  set pins [expr {$revision eq "base" ? $base : $trim}]
  result [expr {![llength [dict get $pins notch]]}] "no $revision pin on a notch edge ([dict get $pins notch])"
  result [expr {![llength [dict get $pins inside]]}] \
    "every $revision pin is one shape on an outer edge ([lrange [dict get $pins inside] 0 4])"
}

finish
