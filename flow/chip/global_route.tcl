# Chip global route

source flow/common/kit.tcl
source flow/chip/kit.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
set chip_corners {slow fast}
source flow/chip/views.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/chip/slew.tcl
set block [ord::get_db_block]

# Buffer each partition chain's output at its pin
# In shift mode the chain leaves the partition on scan_out and runs to its TxD pad within the 8 ns bound, which the
# functional repair never sees. Unbuffered, the pin drove 324 fF and the route missed by 0.4 ns (chip-23).
set dbu [$block getDefUnits]
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set part_box [[$block findInst $name] getBBox]
  set pin_box [[[$block findInst $name] findITerm scan_out] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set edges [list \
    [list [expr {$pin_x - [$part_box xMin] / double($dbu)}] -6.0 0.0] \
    [list [expr {[$part_box xMax] / double($dbu) - $pin_x}] 6.0 0.0] \
    [list [expr {$pin_y - [$part_box yMin] / double($dbu)}] 0.0 -6.0] \
    [list [expr {[$part_box yMax] / double($dbu) - $pin_y}] 0.0 6.0]]
  set nearest [lindex [lsort -real -index 0 $edges] 0]
  set net [get_nets -of_objects [get_pins $name/scan_out]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -net $net -buffer_name scan_out_buffer_$name \
    -location [list [expr {$pin_x + [lindex $nearest 1]}] [expr {$pin_y + [lindex $nearest 2]}]]
}

# Size up the muxes in front of the chain pads
foreach pad {u_pads.u_pad_txd_0 u_pads.u_pad_txd_4 u_pads.u_pad_txd_8 u_pads.u_pad_txd_12} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pad/c2p]] -filter "direction == output"]]
  if {[get_property $driver ref_name] eq "sg13g2_mux2_1"} {
    replace_cell $driver sg13g2_mux2_2
  }
}
puts "grt: partition chain outputs buffered at their pins"

# Protect the partitions' pins with antenna cells
# The partition abstract carries no antenna areas, so check_antennas cannot see the gates behind its inputs or the wires that reach the gates it drives.
# The pads that a partition drives directly protect their own inputs and get none.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {block master net box} {
  global diode_count
  set inst [odb::dbInst_create $block $master "partition_antenna_$diode_count"]
  incr diode_count
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "cbg_part"} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net [$iterm getBBox]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match CORE* [[[$load getInst] getMaster] getType]]} {
          add_diode $block $diode $net [[$load getInst] getBBox]
        }
      }
    }
  }
}
puts "grt: $diode_count antenna cells beside the partitions' pins"
detailed_placement
global_connect

# Open TopMetal1 fully to the global router
# A gcell holds three TopMetal1 tracks, and the 10% adjustment of the other layers rounds that down to two, which
# leaves the vertical routes between the band and the crossing a third less room over the north partitions.
set_global_routing_layer_adjustment TopMetal1 0.0

# Route with the two-dimensional router and its layer assignment, resistance-aware
# With the crossing cleared of pins, cells and supply shapes, it removes all overflow within its extra iterations in
# about half a minute, where the three-dimensional router left about 500, mostly on Metal4 at the band's ends. Without
# -resistance_aware the gated netlist's route took relay merge nets round u_part2 through the south channel (3.5 mm
# for 200 um, -11.1 ns), and with it the first route missed setup by 0.05 ns before any repair.
set report_dir $::env(REPORT_DIR)
global_route -congestion_report_file $report_dir/5_2_congestion.rpt -allow_congestion -verbose -resistance_aware

proc report_partition_clocks {step} {
  set arrivals {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    lappend arrivals [format %.3f [get_property [get_pins $name/clk] arrival_max_rise]]
  }
  puts "grt: partition clk pins at [join $arrivals {, }] ns (slow) $step"
}

# Repair on the global routes
# The test controls' trees are repaired with their case analysis lifted, as at placement. Setup is repaired before
# hold so that hold buffers see the final data paths. The router reroutes each net that repair changes. The detailed
# router then follows these routes: routing the legalized database again from scratch gave other detours at the
# crowded centre and lost 7 ns, and the incremental mode of the two-dimensional router had not rerouted the
# legalized nets after 15 minutes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
unset_case_analysis [get_ports {SCAN_EN TEST_MODE}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {SCAN_EN TEST_MODE}]
estimate_parasitics -global_routing
report_partition_clocks "after design repair"
# The margin covers the step from these estimates to the extraction. On the release 2.0 candidate rel-2.0c the
# timebase's rate correction (u_timebase.midpoint[1] to rate_corr[10], 22 gates, most of them X1) was repaired here
# to +0.274 ns, and the extraction of the routed database read -1.019 ns: each gate's delay 20 to 30% longer. The
# ECO's buffering pass then resized the path, its reroutes detoured round the crowded band at the centre channel
# (51 um nets became 250 um), and sign-off read -1.329 ns.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
report_worst_slack -max -digits 3
report_partition_clocks "after setup repair"

# Repair the transitions again on the rerouted nets
# The router reroutes the nets that the first repair split, and a rerouted wake net came back 2 mm long with a
# 1.34 ns edge at its repeater.
estimate_parasitics -global_routing
report_data_slew 5_2_grt_repaired
unset_case_analysis [get_ports {SCAN_EN TEST_MODE}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {SCAN_EN TEST_MODE}]

# Buffer the SRAM inputs that have slow edges
# Extraction read the SRAM data inputs' edges up to 0.61 ns against 0.595 ns where a sg13g2_buf_2 in the band's
# centre drove 490 um of wire to them (chip-25), and the ECO's repair left them. A buffer below the pin-side
# keep-out drives each such pin. A sharper edge raises the SRAM's hold time, so this comes before hold repair.
set buffered 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.35 || [regexp {CLK$} [get_full_name $pin]]} {
    continue
  }
  set sram_box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set below [expr {$y - [$sram_box yMin] < [$sram_box yMax] - $y}]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + ($below ? -45.0 : 45.0)}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name sram_input_$buffered -net_name sram_input_net_$buffered \
    -load_pins $pin -location $location
  incr buffered
}
puts "grt: buffered $buffered SRAM inputs"
estimate_parasitics -global_routing

repair_timing -hold -hold_margin 0.05
report_partition_clocks "after hold repair"

# Repair antennas on the global routes
# The detailed routes of chip-25 left 21 nets over the ratio with a margin of 20%, most of them just over, so the margin is 30%.
# Diodes only: on chip-33 the router's jumpers (28 on 21 nets) were followed by a heap underflow in the incremental
# three-dimensional maze route (GRT-0183 on a signal net), which stopped the stage; chip-31's repair had placed
# diodes only and finished.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
check_antennas -report_file $report_dir/5_2_antennas.rpt
report_partition_clocks "after antenna repair"

# Legalize the new cells
# They move by a micron or so on average, mostly within the routes' cells, and the detailed router extends a
# route to a pin that has left it.
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 3 -corner slow > $report_dir/5_2_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $report_dir/5_2_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_2_grt_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_data_slew 5_2_grt
report_design_area
report_partition_clocks "after legalization"

# Count the nets that cross each channel segment
set channel_report $report_dir/5_2_channels.rpt
source flow/chip/channel_tracks.tcl

write_db $::env(ODB_OUT)
puts "grt: wrote $::env(ODB_OUT)"
