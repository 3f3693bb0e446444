# Chip ECO on the routed database
# It runs twice, each time on a fresh extraction (make stages eco and finish):
# - ECO_MODE=buffer repairs slew, capacitance, fanout, setup and hold with buffers and sizing, and reroutes what changed.
#   Its new nets have no extracted parasitics until the next extraction, so its repair reads them as ideal wires.
# - ECO_MODE=size repairs on the extraction of the first pass by sizing cells in place only, so that every net it
#   times keeps its extracted parasitics; then the antenna and cleanup rounds, the fill and the final database.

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
set report_dir $::env(REPORT_DIR)
set prefix $report_dir/$::env(REPORT_PREFIX)
set mode $::env(ECO_MODE)
set spef $::env(SPEF_STEM)
read_spef -corner slow ${spef}_slow.spef
read_spef -corner fast ${spef}_fast.spef

# Report the extracted timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_before_electrical.rpt
report_data_slew $::env(REPORT_PREFIX)_before
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${prefix}_before_setup.rpt


# Record every placed cell and lock it
# Only new and resized cells may move afterwards. A net is rerouted when one of its pins changed net, cell or place.
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

proc lock_cells {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $before
}

# Legalize the new and resized cells
# A resized cell keeps its place, and its wider outline may overlap a neighbour, so it is unlocked first.
proc legalize_changed {block before} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Remove the wires of the nets whose pins changed or moved, so that both routers take them again
proc remove_changed_wires {block before} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [pin_nets $inst]
    if {![dict exists $before $name]} {
      foreach {pin net} $pins {
        dict set touched $net 1
      }
      continue
    }
    lassign [dict get $before $name] master location old_pins
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      foreach {pin net} [concat $old_pins $pins] {
        dict set touched $net 1
      }
      continue
    }
    foreach {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        dict set touched $net 1
        if {[dict exists $old_pins $pin]} {
          dict set touched [dict get $old_pins $pin] 1
        }
      }
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net} [lindex [dict get $before $name] 2] {
        dict set touched $net 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
}

# Route the nets whose wires were removed, then the detailed routes, and report the router's leftovers
# The global router gets only a few rounds against overflow, and the detailed router resolves the rest. On chip-24
# its rounds at the then congested crossing ran over 15 minutes without ending. Its congestion report stays off:
# in incremental mode it wrote files under garbled names into the working folder (chip-26).
proc route_changed {drc_report {congestion_iterations 5}} {
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}

# The next size up of a cell: the same name with the next drive strength the kit has
proc next_size {master_name} {
  if {![regexp {^(.*_)(\d+)$} $master_name -> stem drive]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $drive && [[ord::get_db] findMaster $stem$bigger] ne "NULL" && [lsearch -exact [concat $::dont_use_cells sg13g2_buf_1] $stem$bigger] < 0} {
      return $stem$bigger
    }
  }
  return ""
}

# Size up the drivers of the pins over their limits at the slow corner, with a capacitance guard
# The guard is a copy of the slow extraction with 10% more capacitance, read only for this repair, so that a driver
# near its limit is sized too: the reroutes that follow move wires by a few microns. Pad pins and ports face the
# board and are left out, as are nets the flow keeps (the pad nets). A driver that is already the largest of its kind gets a
# sg13g2_buf_4 beside the load pin instead (an SRAM input, whose slew limit is 0.595 ns in the kit's Liberty).
# The SRAM inputs are held to 0.45 ns under the guard: their nets run up to 500 um from the band's centre, and on
# a trial of chip-26 the finishing reroutes took A_DIN[20] of two SRAMs from 0.46 to 0.60 ns (106 to 138 fF).
# The list is taken again after each round, up to three, since a larger driver loads the net before it.
proc electrical_drivers {report} {
  set drivers {}
  set loads {}
  set names {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "direction == input"] {
    if {![regexp {CLK$} [get_full_name $pin]]
        && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.45} {
      lappend names [get_full_name $pin]
    }
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] && ![string match u_pads.* $name]
        && [llength [get_ports -quiet $name]] == 0} {
      lappend names $name
    }
  }
  close $file
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      puts "ERROR: [file tail $report] names $name, which is no pin"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_cells -quiet -of_objects $driver] eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[lsearch -exact $drivers $cell] < 0} {
      lappend drivers $cell
      lappend loads $pin
    }
  }
  return [list $drivers $loads]
}

proc size_electrical {block spef prefix} {
  set guard [file rootname $spef]_guard.spef
  set input [open $spef]
  set text [read $input]
  close $input
  if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> unit]} {
    puts "ERROR: $spef has no C_UNIT line"
    exit 1
  }
  set output [open $guard w]
  puts -nonewline $output [regsub {\*C_UNIT [0-9.]+ PF} $text "*C_UNIT [expr {$unit * 1.10}] PF"]
  close $output
  read_spef -corner slow $guard

  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  for {set round 1} {$round <= 3} {incr round} {
    report_check_types -max_slew -max_capacitance -violators -corner slow > ${prefix}_guard_electrical_$round.rpt
    lassign [electrical_drivers ${prefix}_guard_electrical_$round.rpt] drivers loads
    set changed 0
    foreach cell $drivers load $loads {
      set inst [sta::sta_to_db_inst $cell]
      set bigger [next_size [[$inst getMaster] getName]]
      if {$bigger ne ""} {
        puts "eco: [$inst getName] [[$inst getMaster] getName] -> $bigger for [get_full_name $load]"
        replace_cell $cell $bigger
        incr changed
      } elseif {[get_property $load direction] eq "input"} {
        set pin [sta::sta_to_db_pin $load]
        set box [[$pin getInst] getBBox]
        lassign [$pin getAvgXY] found x y
        set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + ($below ? -45.0 : 45.0)}]]
        puts "eco: buffer beside [get_full_name $load], whose driver [$inst getName] is the largest of its kind"
        insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name eco_load_$buffered -net_name eco_load_net_$buffered \
          -load_pins $load -location $location
        incr buffered
        incr changed
      } else {
        puts "eco: [$inst getName] is the largest of its kind and drives [get_full_name $load] over its limit"
      }
    }
    puts "eco: guard round $round, [llength $drivers] drivers over the guarded limits, $changed changed"
    if {$changed == 0} {
      break
    }
  }

  read_spef -corner slow $spef
  file delete $guard
}

set drc_report $::env(ROUTE_DRC_REPORT)

if {$mode eq "buffer"} {
  # Repair on the extracted wires with buffers and sizing, and reroute what changed
  # It is a setting (ECO_REPAIR) because on chip-24 the incremental global route gave the repaired nets at the then
  # congested crossing detours of over 1 pF. With the crossing cleared it repaired chip-25 to +0.037 ns.
  # The fanout repair buffered u_timebase.message_frame_id[2] on chip-26 and the setup repair, which read the new
  # nets as ideal, passed the path at +0.224 ns that the extraction then put at -0.119 ns; the sizing pass finds it.
  if {$::env(ECO_REPAIR)} {
    set before [lock_cells $block]
    global_route -start_incremental
    unset_case_analysis [get_ports {SCAN_EN TEST_MODE}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {SCAN_EN TEST_MODE}]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin 0.05
    legalize_changed $block $before
    remove_changed_wires $block $before
    set drc_report ${prefix}_drc.rpt
    route_changed $drc_report
  }
} elseif {$mode eq "size"} {
  # Size in place on the extraction of the buffered database
  # Setup is repaired with sizing alone (no buffers, clones, removals or pin swaps), so no net loses its parasitics,
  # and hold only where it is short, since its repair adds buffers.
  set before [lock_cells $block]
  global_route -start_incremental
  size_electrical $block ${spef}_slow.spef $prefix
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  if {[sta::worst_slack_cmd min] < 0.02} {
    repair_timing -hold -hold_margin 0.05
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_sized_electrical.rpt
  legalize_changed $block $before
  remove_changed_wires $block $before
  set drc_report ${prefix}_drc.rpt
  route_changed $drc_report
} else {
  puts "ERROR: ECO_MODE is $mode, not buffer or size"
  exit 1
}

# The router's leftover violations in a report: type, net names and box of each
proc violations {report} {
  set found {}
  set type ""
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*violation type:\s*(\S+)} $line -> type]} {
      set names {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      set names {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend found [list $type $names $x1 $y1 $x2 $y2]
    }
  }
  close $file
  return $found
}

# Find the TopMetal1 supply stripes within 10 um of a cell, as one span in x
proc stripe_span {block inst} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set reach [expr {10 * $dbu}]
  set span {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDY] <= [$shape getDX]} {
          continue
        }
        if {[$shape xMax] < [$box xMin] - $reach || [$shape xMin] > [$box xMax] + $reach
            || [$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} {
          continue
        }
        if {$span eq {}} {
          set span [list [$shape xMin] [$shape xMax]]
        } else {
          set span [list [expr {min([lindex $span 0], [$shape xMin])}] [expr {max([lindex $span 1], [$shape xMax])}]]
        }
      }
    }
  }
  return $span
}

# Move the cells of a short to a supply stripe's via stacks out from under the stripes
# The router cannot reach a pin that lies under a stripe pair's via stacks in a full row, and rerouting the net
# alone left chip-25's short and chip-26's three in place. Each cell of the shorted net that lies under the pair
# within 10 um of the short moves to the nearer side of the pair, a temporary blockage over the pair keeps the
# legalizer from putting it back, and its nets are rerouted.
proc move_from_stripes {block shorts} {
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved {}
  set blockages {}
  foreach short $shorts {
    lassign $short type names x1 y1 x2 y2
    set centre_x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set centre_y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set margin [expr {10 * $dbu}]
        if {![string match CORE* [[$inst getMaster] getType]] || [lsearch -exact $moved $inst] >= 0
            || $centre_x < [$box xMin] - $margin || $centre_x > [$box xMax] + $margin
            || $centre_y < [$box yMin] - $margin || $centre_y > [$box yMax] + $margin} {
          continue
        }
        set span [stripe_span $block $inst]
        if {$span eq {}} {
          continue
        }
        lassign $span span_min span_max
        if {[$box xMax] <= $span_min || [$box xMin] >= $span_max} {
          continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        set left [expr {$span_min - $dbu / 2 - $width}]
        set right [expr {$span_max + $dbu / 2}]
        set x [expr {abs($left - [$box xMin]) < abs($right - [$box xMin]) ? $left : $right}]
        set x [expr {($x / $site) * $site}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [$box yMin]
        lappend moved $inst
        lappend blockages [odb::dbBlockage_create $block [expr {$span_min - $dbu / 5}] [expr {[$box yMin] - 20 * $dbu}] \
          [expr {$span_max + $dbu / 5}] [expr {[$box yMax] + 20 * $dbu}]]
        puts "eco: [$inst getName] moved from under the stripes at x [expr {$span_min / double($dbu)}] to [expr {$span_max / double($dbu)}] um"
      }
    }
  }
  if {[llength $moved] > 0} {
    detailed_placement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  return [llength $moved]
}

# Put a diode beside every gate of the nets that a check_antennas report names over the ratio
# A diode at the one pin over the ratio moved the miss to another gate of the same net once the net was rerouted:
# chip-27's scan enable net5701 (four buffers across the die) went from fanout5701/A to fanout5482/A at 212.
proc diodes_on_every_gate {block report} {
  set nets {}
  set net ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {$net ne "" && [string match *VIOLATED* $line] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $file
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "ERROR: [file tail $report] names $name, which is no net"
      exit 1
    }
    set gates {}
    set protected {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend protected [$inst getLocation]
      } elseif {[$iterm isInputSignal] && [string match CORE* [[$inst getMaster] getType]]} {
        lappend gates $inst
      }
    }
    foreach inst $gates {
      set box [$inst getBBox]
      set near 0
      foreach location $protected {
        lassign $location x y
        if {abs($x - [$box xMin]) < 10 * [$block getDbUnitsPerMicron] && abs($y - [$box yMin]) < 10 * [$block getDbUnitsPerMicron]} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      set diode [odb::dbInst_create $block $master "eco_antenna_$::eco_diodes"]
      incr ::eco_diodes
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  puts "eco: $added diodes beside the gates of [llength $nets] nets"
}

# Finish: antenna rounds and cleanup rounds, taken in turn until both find nothing or their counts are spent
# An antenna round gives the pins over the ratio (with a 20% margin) diodes, puts one beside every other gate of
# the nets over it, and reroutes only the nets whose pins changed (ANTENNA_ROUNDS). The round on chip-23 that raised the router's leftovers from 237 to 688
# rerouted the whole congested chip from its guides. A cleanup round takes the nets that the last router report
# names, removes their wires and routes them again around the rest, moving the cells of a supply short out from
# under the stripes (CLEANUP_ROUNDS). On chip-25 a second and third cleanup round raised 14 leftovers to 58; on
# chip-26 the cleanup rerouted 25 nets after the last antenna round and left two nets over the antenna ratio, so an
# antenna round may follow a cleanup.
set eco_diodes 0
set antenna_rounds 0
set cleanup_rounds 0
while {1} {
  set acted 0
  if {$antenna_rounds < $::env(ANTENNA_ROUNDS)} {
    set violations [check_antennas -report_file ${prefix}_antennas_before_[expr {$antenna_rounds + 1}].rpt]
    if {$violations > 0} {
      incr antenna_rounds
      set acted 1
      puts "eco: antenna round $antenna_rounds for $violations nets"
      set before [lock_cells $block]
      global_route -start_incremental
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
      diodes_on_every_gate $block ${prefix}_antennas_before_$antenna_rounds.rpt
      legalize_changed $block $before
      remove_changed_wires $block $before
      set drc_report ${prefix}_antenna_$antenna_rounds.rpt
      route_changed $drc_report
    }
  }
  if {$cleanup_rounds < $::env(CLEANUP_ROUNDS)} {
    set found [violations $drc_report]
    set nets {}
    set shorts {}
    foreach violation $found {
      lassign $violation type names
      if {$type eq "Short" && ([lsearch -exact $names VDD] >= 0 || [lsearch -exact $names VSS] >= 0)} {
        lappend shorts $violation
      }
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
    if {[llength $nets] > 0} {
      incr cleanup_rounds
      set acted 1
      puts "eco: cleanup round $cleanup_rounds reroutes [llength $nets] nets named in [file tail $drc_report]"
      set before [lock_cells $block]
      global_route -start_incremental
      set moved [move_from_stripes $block $shorts]
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
          $inst setPlacementStatus PLACED
        }
      }
      puts "eco: $moved cells moved from under the supply stripes"
      remove_changed_wires $block $before
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set drc_report ${prefix}_cleanup_$cleanup_rounds.rpt
      route_changed $drc_report 50
    }
  }
  if {!$acted} {
    break
  }
}
puts "eco: $antenna_rounds antenna and $cleanup_rounds cleanup rounds"
file copy -force $drc_report ${prefix}_drc_last.rpt

# Report the antennas and the data transitions
# The nets rerouted in this pass read as ideal wires until the next extraction, so the next pass's first report is the firm one.
check_antennas -report_file ${prefix}_antennas.rpt
report_data_slew $::env(REPORT_PREFIX)

# Fill the rows and connect the new cells, in the last pass only
if {$::env(FILL)} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
check_placement -verbose
global_connect
report_design_area

# Write the database, and the DEF of the final one
write_db $::env(ODB_OUT)
if {$::env(FILL)} {
  write_def [file rootname $::env(ODB_OUT)].def
}
puts "eco: wrote $::env(ODB_OUT)"
