# Partition detailed route and fill

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/part/report.tcl
read_db $::env(ODB_IN)
source flow/common/corners.tcl
source flow/common/rc.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set report_dir $::env(REPORT_DIR)
set build_dir $::env(BUILD_DIR)

# Route
set route_options [list -output_drc $report_dir/7_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options

# Repair antennas left by the router
# Each round reroutes the nets that got a diode, which can break the rule elsewhere, so the check runs again after it.
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  puts "route: antenna repair round $round"
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/7_route_antennas.rpt
if {![design_is_routed]} {
  puts "ERROR: some nets are not routed"
  exit 1
}
write_db $build_dir/7_route.odb

# Fill the rows
# Only plain fill cells are used, because the kit's decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Connect every cell to the grid
global_connect
check_supplies
report_design_area

# Rename any net that carries a port's name without that port
# Port buffering can leave a port's old net named after it on the register side. Written out, that net and the port
# would be one signal in Verilog and SPEF, as scan_out and up_valid's register were in part-12.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_internal"
    puts "route: net [$bterm getName] renamed [$bterm getName]_internal, apart from its port"
  }
}

# Write the routed database before extraction
# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $::env(ODB_OUT)
write_def $build_dir/final.def

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $build_dir/final_typ.spef

# Scale the capacitance for the slow and fast corners
# The kit gives one set of rules, at nominal, so the slow corner reads 12% more capacitance and the fast corner 12% less.
set input [open $build_dir/final_typ.spef]
set nominal [read $input]
close $input
foreach {corner scale} {slow 1.12 fast 0.88} {
  set output [open $build_dir/final_$corner.spef w]
  puts -nonewline $output [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $output
  puts "route: wrote final_$corner.spef"
}

# Report with extracted parasitics
read_spef -corner slow $build_dir/final_slow.spef
read_spef -corner fast $build_dir/final_fast.spef
report_stage 7_final
