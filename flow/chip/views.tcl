# Chip timing views

# Load the slow corner, or the slow and fast ones where hold is repaired
if {![info exists chip_corners]} {
  set chip_corners {slow}
}
if {[llength $chip_corners] > 1} {
  define_corners {*}$chip_corners
}
foreach corner $chip_corners {
  set option [expr {[llength $chip_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$option $cell_lib($corner)
  read_liberty {*}$option $sram_lib($corner)
  read_liberty {*}$option $io_lib($corner)
  read_liberty {*}$option $part_lib($corner)
}
source flow/common/rc.tcl
# Keep the single-drive buffer out of repair at the top
# Fanout repair strings its buffers in series, and a chain of nine sg13g2_buf_1 on one select bit read 1.3 ns
# slower after detailed routing than at the global route (chip-23).
set_dont_use [concat $dont_use_cells sg13g2_buf_1]

# Keep the pad nets as they are
# The nets between the pads and the chip's ports model the bond pad and the board load, so repair must never buffer them.
# The supply nets are left free, since tie cells and fillers connect to them.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

# Route the top's signals and clocks up to TopMetal1
# Without a clock range of its own, the global router gave the clock nets routes that read 2.8 ns late.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
