# Partition hand-off views

source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(ODB_IN)
set build_dir $::env(BUILD_DIR)
set view $::env(VIEW)

# Write the abstract
if {$view eq "lef"} {
  source flow/common/abstract_lef.tcl
  write_partition_lef $build_dir/cbg_part.lef
  puts "views: wrote cbg_part.lef"
  exit
}

# Load one corner per session
# With several corners loaded, the fast model would get the slow clock-to-output and hide hold misses at the chip.
set cell_lib(typ) $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib(typ) $kit_sram/lib/${sram_master}_typ_1p20V_25C.lib
set corner [expr {$view eq "netlist" ? "slow" : $view}]
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
source flow/common/rc.tcl
set ::clock_tree_built 1

# Write the netlist and the constraints
if {$view eq "netlist"} {
  read_constraints $::env(SDC_FILE)
  write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/final.v
  write_sdc -no_timestamp $build_dir/final.sdc
  puts "views: wrote final.v and final.sdc"
  exit
}

# Constrain the routed partition without input drivers
# The timing model would count the SDC's driving cell into every arc from an input.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
read_spef $build_dir/final_$corner.spef

# Write the timing model
write_timing_model -library_name cbg_part_$corner -cell_name cbg_part $build_dir/cbg_part_$corner.lib
puts "views: wrote cbg_part_$corner.lib"
