# Chip hand-off views

source flow/common/kit.tcl
source flow/chip/kit.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
set out_dir $::env(HANDOFF_DIR)
set view $::env(VIEW)

# Write the die abstract
# Every port is a bond pad on TopMetal2, and every routing layer is closed over the die.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/cbg_chip.lef
  puts "handoff: wrote cbg_chip.lef"
  exit
}

# Load the slow corner with the partition's model
read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
read_liberty $io_lib(slow)
read_liberty $part_lib(slow)

# Write the netlist without the fill of the rows and the spacers and corners of the pad ring
# They connect to nothing but the supplies, which the netlist leaves out.
if {$view eq "netlist"} {
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER PAD_SPACER}} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $out_dir/cbg_chip.v
  puts "handoff: wrote cbg_chip.v"

  # Check that the extracted parasitics belong to this database
  # The ECO stage may change nets after extraction. A net or pin that the SPEF names but the database lacks, or a
  # driver with loads but no parasitics, shows that it did. The pad pins and the port nets carry no routed wire.
  sta::redirect_string_begin
  read_spef $::env(SPEF_FILE)
  set messages [sta::redirect_string_end]
  set unknown [regexp -all -line {^\[WARNING STA-\d+\].* not found} $messages]
  if {$unknown > 0} {
    puts [join [lrange [split $messages "\n"] 0 4] "\n"]
    puts "ERROR: $::env(SPEF_FILE) names $unknown nets or pins that the database lacks"
    exit 1
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach name [split $annotation "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [string match */pad $name]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    puts "ERROR: [llength $missing] drivers have no parasitics in $::env(SPEF_FILE), for example [lrange $missing 0 4]"
    exit 1
  }
  puts "handoff: every driver with loads is annotated from $::env(SPEF_FILE)"
  exit
}

# Resolve the constraints of one mode
if {$view eq "sdc"} {
  set mode $::env(CHIP_MODE)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  write_sdc -no_timestamp $out_dir/cbg_chip_$mode.sdc
  puts "handoff: wrote cbg_chip_$mode.sdc"
  exit
}

puts "ERROR: unknown view $view"
exit 1
