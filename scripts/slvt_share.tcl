set database $::env(FLE_CHECK_DB)
set limit_pct 28.0
read_db $database
set block [ord::get_db_block]

# CELL COUNT BY FLAVOR
# Macros and cells without a signal pin (taps, fill, decaps) are left out.
set counts [dict create R 0 L 0 SL 0]
set left_out [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {[$master isBlock] || $signal_pins == 0} {
    dict incr left_out [expr {[$master isBlock] ? "macros" : "cells without signal pins"}]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
}

set total [tcl::mathop::+ {*}[dict values $counts]]
foreach flavor {R L SL} {
  set count [dict get $counts $flavor]
  puts [format "%-4s %7d  %5.1f%%" $flavor $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
dict for {kind count} $left_out {
  puts "left out: $count $kind"
}

set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 100.0}]
puts [format "SLVT share %.1f%% of %d standard cells (limit %.0f%%) in %s" $share $total $limit_pct $database]
if {[llength $unknown]} {
  puts "SLVT SHARE FAIL: [llength $unknown] cells of no known flavor ([lrange [lsort -unique $unknown] 0 4])"
  exit 1
}
if {$total == 0 || $share > $limit_pct} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
