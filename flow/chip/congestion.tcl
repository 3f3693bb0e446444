# Chip congestion pictures

# Stop on any error, since the GUI would otherwise wait for input
if {[catch {
  source flow/common/kit.tcl
  source flow/chip/kit.tcl
  set_thread_count $::env(THREADS)
  read_db $::env(ODB_IN)
  set chip_corners {slow}
  source flow/chip/views.tcl

  # Route with the three-dimensional router, before the stage's repair
  # The stage routes with the two-dimensional router, whose map shows the partitions' blocked layers as full. This one
  # draws them empty, and it is the map that chip-24's picture was taken from.
  set_global_routing_layer_adjustment TopMetal1 0.0
  global_route -use_cugr -allow_congestion -verbose

  # Find the crossing
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set west [expr {[[[$block findInst u_part0] getBBox] xMax] / double($dbu)}]
  set east [expr {[[[$block findInst u_part1] getBBox] xMin] / double($dbu)}]
  set south [expr {[[[$block findInst u_part2] getBBox] yMax] / double($dbu)}]
  set north [expr {[[[$block findInst u_part0] getBBox] yMin] / double($dbu)}]
  puts [format "congestion: crossing from (%.2f, %.2f) to (%.2f, %.2f) um" $west $south $east $north]

  # Draw the routing congestion map over the layout
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  set band [expr {[[[$block findInst u_part0] getBBox] yMax] / double($dbu)}]
  foreach {name centre_y reach} [list crossing [expr {($south + $north) / 2}] 150 centre [expr {($south + $north) / 2}] 700 \
                                   junction $band 150] {
    set centre_x [expr {($west + $east) / 2}]
    set area [list [expr {$centre_x - $reach}] [expr {$centre_y - $reach}] [expr {$centre_x + $reach}] [expr {$centre_y + $reach}]]
    save_image -area $area -width 1000 $::env(IMAGE_DIR)/congestion_$name.png
    puts "congestion: wrote $::env(IMAGE_DIR)/congestion_$name.png"
  }
} message]} {
  puts "congestion: FAIL ($message)"
  exit 1
}
exit
