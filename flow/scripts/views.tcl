source flow/scripts/corners.tcl
set view $::env(FLE_VIEW)
set revision [file tail $build_dir]
set handoff_dir build/handoff/$revision
file mkdir $handoff_dir

# SESSION
# Each Liberty view is written in a session with only its own corner loaded, because with both loaded the fast
# view took the slow clock-to-output. Its constraints leave out set_driving_cell, which write_timing_model
# would otherwise add to every arc.
if {$view in {SS FF}} {
  set corner $view
  set mode func
} else {
  set corner SS
  set mode $view
}
read_corner_libraries [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1

set sdc_file constraints/fle_$mode.sdc
if {$view in {SS FF}} {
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

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# VIEWS
switch $view {
  SS -
  FF {
    # The model takes the clock latency inside the block, measured from the port.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name fle_top_$corner -cell_name fle_top $handoff_dir/fle_top_$corner.lib
  }
  func {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/fle_top.lef
    write_spef $handoff_dir/fle_top.spef
    write_sdc -no_timestamp $handoff_dir/fle_top_func.sdc
  }
  shift {
    write_sdc -no_timestamp $handoff_dir/fle_top_shift.sdc
  }
}
