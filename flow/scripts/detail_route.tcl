source flow/scripts/corners.tcl
set corners {SS FF}
load_built_stage 5_1_grt $corners
set period 833.3

# GATE FOR DETAILED ROUTE
# Detailed routing takes most of the run, so it starts only with setup within 8% of the period at SS on
# global-route parasitics, as the global-route stage reported it. On this kit setup came out 20 to 45 ps better
# after detailed routing than at global route, and the ECO stage repairs on extracted parasitics after it.
set channel [open $build_dir/reports/5_1_grt_summary.txt]
set summary [read $channel]
close $channel
if {![regexp -line {^SS\s+setup WNS\s+(-?[0-9.]+) ps} $summary -> setup_slack]} {
  error "no SS setup line in the global-route summary"
}
if {$setup_slack < -0.08 * $period} {
  error [format "setup slack %.1f ps at global route is beyond 8%% of the period, detailed route not started" \
    $setup_slack]
}
puts [format "setup slack %.1f ps at global route, detailed route started" $setup_slack]

# DETAILED ROUTE
# 12 threads, alone on the machine: the first passes of run R4 kept 8 threads busy for 111 minutes at up to
# 27 GB.
set_thread_count 12
# The marker report is written after every pass, so a slow route can be read while it runs. The route ends
# after 30 passes, markers or not, and writes its database, so the ECO stage can take the last markers: run R4
# reached 3 markers after 26 passes and was still at 2 in its 32nd.
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 30 \
  -verbose 1
set_thread_count 4

check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
set violations 0
if {[file exists $build_dir/reports/5_route_drc.rpt]} {
  set channel [open $build_dir/reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "detailed route left $violations violations"

write_db $build_dir/5_route.odb
