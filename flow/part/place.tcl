# Partition placement and design repair

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/part/report.tcl
read_db $::env(ODB_IN)
source flow/common/corners.tcl
source flow/common/rc.tcl
read_constraints $::env(SDC_FILE)

# Check the constraints with the spares added
# A spare register's clock pin sits on a tie cell, which the clock checks take as the mark of a spare, so those are
# the only unclocked pins allowed here.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks
set messages [sta::redirect_string_end]
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
set spare_clocks 0
foreach line [split $unclocked "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  if {[string match spare_*/CLK $pin]} {
    incr spare_clocks
  } else {
    append messages "$line\n"
  }
}
if {[string trim $messages] ne ""} {
  puts $messages
  puts "ERROR: check_setup found unconstrained or unclocked logic"
  exit 1
}
puts "check: constraints cover every endpoint, $spare_clocks spare registers unclocked"

# Free the scan enable
# The functional SDC holds scan_en at 0, and repair_design leaves a constant net alone, so its tree to every register would stay unbuffered.
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4

# Repair slew, capacitance and fanout
set_data_transition
repair_design

# Legalize
legalize
optimize_mirroring
check_placement -verbose

# Connect the new cells and check the result
global_connect
check_supplies
check_macros

# Report timing with ideal clocks and scan held off again
set_case_analysis 0 [get_ports scan_en]
set report_dir $::env(REPORT_DIR)
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/4_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_data_slew 4_place
report_spares
report_design_area

write_db $::env(ODB_OUT)
