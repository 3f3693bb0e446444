# Partition abstract

source flow/common/kit.tcl
source flow/chip/kit.tcl

read_db $::env(PART_ODB)
set block [ord::get_db_block]
puts "abstract: [$block getName] from $::env(PART_ODB), [llength [$block getInsts]] instances"

# Write the LEF once
if {$::env(VIEW) eq "lef"} {
  source flow/common/abstract_lef.tcl
  write_partition_lef $part_lef
  puts "abstract: wrote $part_lef"
  exit
}

# Load one corner per session
set corner $::env(VIEW)
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
source flow/common/rc.tcl

# Constrain the placed partition without port drivers
# The SDC's driving cells are skipped because the timing model would count them into every arc.
set part_sdc constraints/cbg_part.func.sdc
if {[llength [$block getInsts]] == 0 || ![file exists $part_sdc]} {
  create_clock -name CLK_CORE -period 8.333 [get_ports clk]
  puts "abstract: no placed cells or no SDC, ports only"
} else {
  rename set_driving_cell set_driving_cell_skipped
  proc set_driving_cell {args} {}
  source $part_sdc
  rename set_driving_cell {}
  rename set_driving_cell_skipped set_driving_cell
  estimate_parasitics -placement
  puts "abstract: timed with $part_sdc"
}

# Build a trial clock tree when the partition has none
# An unbuffered clock net puts tens of nanoseconds of insertion delay into the model. The tree stays in this session only.
if {[llength [$block getInsts]] > 0 && [llength [get_cells -quiet clkbuf*]] == 0} {
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "abstract: trial clock tree built for the model"
}

write_timing_model -library_name cbg_part_$corner -cell_name cbg_part $part_lib($corner)
puts "abstract: wrote $part_lib($corner)"
