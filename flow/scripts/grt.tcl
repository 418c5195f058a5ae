source flow/scripts/corners.tcl
source flow/scripts/hold.tcl
set corners {SS FF}
load_built_stage 4_cts $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set period 833.3

# TREE STAGE HOLD CELLS
# The tree stage's last hold cells stand at endpoints, 33 of 36 on the pass word where the queue's select path
# ends too (run C6). They come out before routing, and the hold repair below puts cells back off the setup
# paths. Taken out after a parasitics estimate, they left the estimator inconsistent (EST-0104).
remove_delay_cells cts_hold_delay_*

# GLOBAL ROUTE
# Signals take M2 to M7 and clocks M4 to M7, as set with the flow's settings. M8 and M9 carry only power.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
set congestion_report $build_dir/reports/5_congestion.rpt
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "global route left overflow, see $congestion_report: $message"
}

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_stage_summary 5_1_grt_before_repair $corners
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 500
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 10 -max_iterations 300
add_hold_delays_off_setup FF grt placement
set_dont_use [get_lib_cells */HB*xp67*]
detailed_placement
check_placement -verbose
# The incremental pass runs no congestion iterations and can stop on a few hot gcells that a full pass clears,
# so the repaired design is routed again from scratch.
catch {global_route -end_incremental -allow_congestion}
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $congestion_report} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "global route after repair left overflow, see $congestion_report: $message"
}

# PORT REGISTERS ON ROUTED WIRES
# The leaf buffers of the port registers are balanced again on global-route parasitics where they stand beyond
# the plan's 30 ps, and only the nets whose sinks changed are routed again. A tighter limit made one buffer swing
# between two nets 25 and 28 ps off for the rest of the rounds at the tree stage.
estimate_parasitics -global_routing
global_route -start_incremental
balance_port_leaf_buffers 30.0 global_routing
global_route -end_incremental -congestion_report_file $congestion_report

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules and the library has no diode, so this repairs nothing
# there. It is kept for a kit that has them.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
} else {
  puts "No antenna rules in the technology, repair_antennas skipped"
}

estimate_parasitics -global_routing
report_clock_arrivals $corners $build_dir/reports/5_1_grt_tree.txt
report_sram_leads $corners $build_dir/reports/5_1_grt_tree.txt
report_stage_summary 5_1_grt $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $build_dir/reports/5_1_grt_hold.rpt
write_db $build_dir/5_1_grt.odb
