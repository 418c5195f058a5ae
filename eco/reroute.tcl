# Global route of the given nets alone, then a detailed route among the kept wires. The router can stop on a pin
# without an access point (DRT-1231) on a net that was not touched, so the nets that its message names lose their
# wires too and the route runs again, three times at most.
proc reroute_nets {nets drc_report} {
  set block [ord::get_db_block]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  global_route

  # Detailed route takes 12 threads, as in the base flow, and alone on the machine.
  set_thread_count 12
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        grt::add_net_to_route $net
        lappend stuck [$net getName]
      }
    }
    if {$stuck eq {}} {
      error $message
    }
    puts "DRT-1231 on [join $stuck {, }]: wires destroyed, route run again"
    global_route
  }

  set_thread_count 4
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "detailed route left $violations violations"
}
