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
set block [ord::get_db_block]

# Protect the partitions' pins with antenna cells
# The partition abstract carries no antenna areas, so check_antennas cannot see the gates behind its inputs or the wires that reach the gates it drives.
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
        if {[$load isInputSignal] && [$load getInst] ne $part && ![[[$load getInst] getMaster] isBlock]} {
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

# Route with the three-dimensional router
# The vertical channel at the crossing holds the partitions' pins and more nets than it has tracks, and the
# two-dimensional router spent over an hour of rip-up rounds there without clearing it. The three-dimensional router
# takes seconds, uses Metal4 and TopMetal1 more and leaves less overflow.
set report_dir $::env(REPORT_DIR)
global_route -use_cugr -congestion_report_file $report_dir/5_2_congestion.rpt -allow_congestion -verbose

# Leave timing to the clock-tree stage's repair
# A second run of this router in the same session lost routes (GRT-0076), so nets that repair would change could
# not be rerouted here. The long nets between the crossing group and the band therefore stay unrepaired, and
# antennas are repaired after the detailed route.
check_antennas -report_file $report_dir/5_2_antennas.rpt

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 3 -corner slow > $report_dir/5_2_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $report_dir/5_2_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_2_grt_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

# Count the nets that cross each channel segment
set channel_report $report_dir/5_2_channels.rpt
source flow/chip/channel_tracks.tcl

write_db $::env(ODB_OUT)
puts "grt: wrote $::env(ODB_OUT)"
