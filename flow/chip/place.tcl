# Chip placement and design repair

source flow/common/kit.tcl
source flow/chip/kit.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
source flow/chip/views.tcl
read_constraints $::env(SDC_FILE)
source flow/chip/slew.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# The functional constraints hold SCAN_EN and TEST_MODE constant, and repair_design leaves a constant net unbuffered,
# so the case analysis is lifted while their trees are built.
unset_case_analysis [get_ports {SCAN_EN TEST_MODE}]
repair_design
set_case_analysis 0 [get_ports {SCAN_EN TEST_MODE}]

# Legalize
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement

# Repair the transitions again on the legal placement
# Legalization lengthens some of the first repair's nets: the TEST_MODE branch to the clock muxes read 2.57 ns after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {SCAN_EN TEST_MODE}]
repair_design
set_case_analysis 0 [get_ports {SCAN_EN TEST_MODE}]
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells
global_connect
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Report timing with ideal clocks
estimate_parasitics -placement
source flow/chip/timing.tcl
report_data_slew 4_place

write_db $::env(ODB_OUT)
puts "place: wrote $::env(ODB_OUT)"
