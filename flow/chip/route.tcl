# Chip detailed route and fill

source flow/common/kit.tcl
source flow/chip/kit.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
set chip_corners {slow fast}
source flow/chip/views.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set report_dir $::env(REPORT_DIR)

# Route
set route_options [list -output_drc $report_dir/5_3_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options

# Repair antennas left by the router
# Each round reroutes the whole chip from its guides, which took longer than the first route, so the number of
# rounds is a setting (ANTENNA_ROUNDS).
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  puts "route: antenna repair round $round"
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/5_3_route_antennas.rpt

# Write the routed database
# Fill and the final database follow the ECO stage.
write_db $::env(ODB_OUT)
puts "route: wrote $::env(ODB_OUT)"
