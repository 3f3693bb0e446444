# Partition global route

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/part/report.tcl
read_db $::env(ODB_IN)
source flow/common/corners.tcl
source flow/common/rc.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Set routing layers and their congestion margins
# Crowding Metal2 slows detailed routing most, so it keeps the largest margin.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route
set report_dir $::env(REPORT_DIR)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_grt_before_repair

# Repair slew and capacitance on the routed nets
# Extraction reads slower edges than the global-route estimate, so both get a 25% margin.
set_data_transition
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_design.rpt

# Repair setup
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100

# Buffer the SRAM inputs that have slow edges
# The SRAM pins allow 0.6 ns, and extraction read up to half again the estimated slew where the slow edge comes from further up the cone, which repair_design leaves alone.
# A sharper edge raises the SRAM's hold time, so this comes before hold repair.
# The legalizer must run once in the session before insert_buffer places a cell, or the placement stops with a floating-point fault.
legalize
estimate_parasitics -global_routing
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set buffered 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $::env(SRAM_INPUT_SLEW)} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {double($x) / $microns}] [expr {double($y) / $microns + $::env(SRAM_HALO_PIN) + 5.0}]]
  insert_buffer -buffer_cell $::env(SRAM_INPUT_BUFFER) -buffer_name sram_input_$buffered -net_name sram_input_net_$buffered \
    -load_pins $pin -location $location
  incr buffered
}
puts "grt: buffered $buffered SRAM inputs"

# Repair hold with the scan controls free, then slew behind the hold buffers
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_timing.rpt

# Repair antennas
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
check_antennas -report_file $report_dir/6_grt_antennas.rpt

# Connect the new cells
global_connect
check_supplies

# Report
estimate_parasitics -global_routing
report_stage 6_grt

write_db $::env(ODB_OUT)
