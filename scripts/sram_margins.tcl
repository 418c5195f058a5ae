source flow/scripts/load.tcl
set corner $::env(FLE_CORNER)
set database $::env(FLE_CHECK_DB)
set spef $::env(FLE_CHECK_SPEF)

# LOAD
# One corner a session, the routed wires from the SPEF, the func SDC read after them.
read_libraries $corner
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/fle_func.sdc
set_propagated_clock [all_clocks]

# MARGINS BY SRAM
# Least slack of the paths from each SRAM's outputs (read) and into its inputs, setup and hold.
proc least {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no $delay path $args"
  }
  return [get_property [lindex $paths 0] slack]
}
set srams [lsort [lmap cell [get_cells -filter "ref_name == fakeram_256x128" *] {get_full_name $cell}]]
if {[llength $srams] != 8} {
  error "[llength $srams] SRAMs found, 8 expected"
}
puts [format "SRAM margins at %s (ps)" $corner]
puts [format "%-34s %10s %10s %12s %12s" sram "read max" "read min" "input max" "input min"]
foreach sram $srams {
  set outputs [get_pins -filter "direction == output" $sram/*]
  set inputs [get_pins -filter "direction == input && name != clk" $sram/*]
  puts [format "%-34s %10.1f %10.1f %12.1f %12.1f" $sram [least max -through $outputs] \
    [least min -through $outputs] [least max -to $inputs] [least min -to $inputs]]
}
