# Partition reset release paths

source flow/common/kit.tcl

set level $::env(RESET_LEVEL)
set corner $::env(RESET_CORNER)
foreach variable {RESET_DATABASE RESET_SPEF RESET_SDC} {
  if {![file exists $::env($variable)]} {
    puts "reset_paths: FAIL ($::env($variable) is missing)"
    exit 1
  }
}

# Load one corner
read_liberty $cell_lib($corner)
read_liberty $io_lib($corner)
read_liberty $sram_lib($corner)
if {$level eq "chip"} {
  read_liberty $::env(RESET_PART_LIB)
}
read_db $::env(RESET_DATABASE)
read_spef $::env(RESET_SPEF)
puts "reset_paths: $level $corner: read $::env(RESET_DATABASE), $::env(RESET_SPEF) and $::env(RESET_SDC)"

# Constrain the functional mode as sign-off does
set ::clock_tree_built 1
if {$level eq "chip"} {
  set ::env(CHIP_MODE) func
}
read_sdc $::env(RESET_SDC)
sta::set_recovery_removal_checks_enabled 1

# Report the release at the partition's reset pin, or behind its synchronizer
# The partition's Liberty view turns the recovery and removal of its synchronizer into setup and hold at rst_n.
if {$level eq "chip"} {
  set ends [get_pins {u_part0/rst_n u_part1/rst_n u_part2/rst_n u_part3/rst_n}]
  set options [list -to $ends -group_path_count 4 -endpoint_path_count 1]
} else {
  set options [list -from [get_cells u_clkrst.u_reset_sync.stage2*] -path_group asynchronous -group_path_count 1]
}
foreach delay {max min} {
  puts "reset_paths: section $level $corner $delay"
  report_checks {*}$options -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
puts "reset_paths: done"
