set database $::env(FLE_CHECK_DB)
set out_dir $::env(FLE_CHECK_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set chain_count 8

# DESIGN
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  source flow/scripts/load.tcl
  read_lefs
  read_libraries TT
  read_verilog $database
  link_design fle_top
}
set block [ord::get_db_block]

# LIBERTY FUNCTIONS
# The polarity of every cell on a chain is read from its Liberty function, so the expected inversion of each
# chain follows from the database and not from the cell names.
set liberty_text [dict create]

proc liberty_cell {master} {
  global lib_dir liberty_text
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    error "$master is not an ASAP7 standard cell"
  }
  set flavor [dict get {R RVT L LVT SL SLVT} $suffix]
  foreach path [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_TT_nldm_*.lib*]] {
    if {![dict exists $liberty_text $path]} {
      set channel [open $path rb]
      set data [read $channel]
      close $channel
      if {[file extension $path] eq ".gz"} {
        set data [zlib gunzip $data]
      }
      dict set liberty_text $path $data
    }
    set text [dict get $liberty_text $path]
    set start [string first "cell ($master)" $text]
    if {$start >= 0} {
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      return [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    }
  }
  error "no Liberty cell $master in $lib_dir"
}

proc evaluate {expression values} {
  set tcl_expression [string map {* && + ||} [regsub -all {[A-Za-z_]\w*} $expression {[dict get $values &]}]]
  return [expr "($tcl_expression) ? 1 : 0"]
}

# 1 when the output is the inverse of the input, 0 when it follows it. Scan enables (SE) are held at 1 and
# every other input is tried both ways.
set polarities [dict create]

proc polarity {master input output} {
  global polarities
  if {[dict exists $polarities $master,$input,$output]} {
    return [dict get $polarities $master,$input,$output]
  }
  set cell [liberty_cell $master]
  set pin_start [string first "pin ($output)" $cell]
  if {$pin_start < 0 || ![regexp -start $pin_start {function : "([^"]*)"} $cell -> function]} {
    error "$master has no function for $output"
  }
  set state {}
  if {[regexp {(?:ff|latch) \((\w+),(\w+)\) \{([^\}]*)\}} $cell -> true_state false_state body]} {
    if {![regexp {(?:next_state|data_in) : "([^"]*)"} $body -> next_state]} {
      error "$master has a state group without next_state or data_in"
    }
    set state [list $true_state $false_state $next_state]
  }

  set others {}
  foreach name [regexp -all -inline {[A-Za-z_]\w*} "$function [lindex $state 2]"] {
    if {$name ni [concat $input SE [lrange $state 0 1] $others]} {
      lappend others $name
    }
  }
  set results {}
  foreach value {0 1} {
    for {set combination 0} {$combination < (1 << [llength $others])} {incr combination} {
      set values [dict create $input $value SE 1]
      foreach name $others {
        dict set values $name [expr {($combination >> [lsearch $others $name]) & 1}]
      }
      if {[llength $state]} {
        set captured [evaluate [lindex $state 2] $values]
        dict set values [lindex $state 0] $captured
        dict set values [lindex $state 1] [expr {!$captured}]
      }
      dict lappend results $value [evaluate $function $values]
    }
  }
  set low [lsort -unique [dict get $results 0]]
  set high [lsort -unique [dict get $results 1]]
  if {[llength $low] != 1 || [llength $high] != 1 || $low == $high} {
    error "$output of $master does not follow $input alone"
  }
  dict set polarities $master,$input,$output $low
  return $low
}

# CHAIN TRACE
# From a net, the next chain element is the SI pin of a scan flop, the D pin of a lockup latch or a scan_out
# port. Single-input cells on the way (buffers, inverters) are followed and their inversions counted.
proc is_single_input {master} {
  if {[$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] has [llength $found] connected outputs"
  }
  return [lindex $found 0]
}

proc successors {start_net} {
  set found {}
  set pending [list [list $start_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "D" && [string match {DLL*} [$master getName]]} {
        lappend found [list latch $inst $inversions]
      } elseif {[is_single_input $master]} {
        set output [output_iterm $inst]
        set flip [polarity [$master getName] $pin [[$output getMTerm] getName]]
        lappend pending [list [$output getNet] [expr {$inversions + $flip}]]
      }
    }
  }
  return $found
}

# CHAINS
file mkdir $out_dir
set description [open $out_dir/chains.txt w]
set chains {}
set faults {}
set on_chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing or unconnected"
    lappend chains [list 0 0 0]
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set latches 0
  set inversions 0
  set elements {}
  while 1 {
    set next [successors $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain has [llength $next] successors after $flops flops"
      break
    }
    lassign [lindex $next 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at [$object getName]"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chains $name]} {
      lappend faults "chain $chain meets $name, already on chain [dict get $on_chains $name]"
      break
    }
    dict set on_chains $name $chain
    set input [expr {$kind eq "flop" ? "SI" : "D"}]
    set output [output_iterm $object]
    set flip [polarity [[$object getMaster] getName] $input [[$output getMTerm] getName]]
    incr inversions $flip
    lappend elements "  $kind $name [[$object getMaster] getName] [expr {$flip ? "inverting" : "following"}]"
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr latches
    }
    set net [$output getNet]
  }
  puts $description "chain $chain flops $flops latches $latches inversions $inversions"
  puts $description [join $elements \n]
  lappend chains [list $flops $latches $inversions]
}
close $description

# Scan flops that no chain reaches are a fault too.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
    if {![dict exists $on_chains [$inst getName]]} {
      lappend faults "scan flop [$inst getName] is on no chain"
    }
  }
}

# BENCH PARAMETERS
set parameters [open $out_dir/scan_chains.svh w]
foreach {name column} {CHAIN_FLOPS 0 CHAIN_LATCHES 1 CHAIN_INVERSIONS 2} {
  set values {}
  foreach chain $chains {
    lappend values [lindex $chain $column]
  }
  puts $parameters "localparam int $name \[$chain_count\] = '{[join $values {, }]};"
}
close $parameters

# NETLIST
# Taps, fill and decaps have no signal pin and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

puts "Traced $chain_count chains over [dict size $on_chains] cells ($scan_flops scan flops in the design)"
foreach fault [lrange $faults 0 19] {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  puts "[llength $faults] chain faults in $database"
  exit 1
}
