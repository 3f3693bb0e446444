# Partition stage reports

# Print the insertion and skew of a set of clock pins at each corner
proc report_arrivals {label pins} {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock: %s %s %d pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $label $corner [llength $values] [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$mean * 1e9}] [expr {($high - $low) * 1e9}]]
  }
}

# Find the cell that drives a net through clock and delay buffers
proc clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return "port"
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      return "NULL"
    }
    if {![regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$source getMaster] getName]]} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return "NULL"
}

# Split register clock pins by whether a register gate clocks them
# A register gate is a clock gate fed from another gate; the partition gate is fed from the clk port.
proc split_gated {pins} {
  set gated {}
  set ungated {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set source [clock_source $net]
    set is_gated 0
    if {$source ni {port NULL} && [[$source getMaster] getName] eq "sg13g2_slgcp_1"} {
      set upper [clock_source [[$source findITerm CLK] getNet]]
      set is_gated [expr {$upper ni {port NULL} && [[$upper getMaster] getName] eq "sg13g2_slgcp_1"}]
    }
    if {$is_gated} {
      dict set gated $pin $corners
    } else {
      dict set ungated $pin $corners
    }
  }
  return [list $gated $ungated]
}

# Print the worst transition on data pins, with the count over the repair limit
# Clock pins are left out, since the tree has limits of its own.
proc report_data_slew {stage} {
  set limit $::env(DATA_MAX_TRANSITION)
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "slew: %s worst data transition %.3f ns at %s, %d pins over %.2f ns" $stage $worst $worst_pin $over $limit]
}

# Print the spare cells left beside the partition's cells
proc report_spares {} {
  set spares 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
  puts [format "spares: %d of %d cells (%.1f%%)" $spares $cells [expr {100.0 * $spares / $cells}]]
}

# Legalize with the registers fixed at their pins free for this once
# Repair can upsize a register that the floorplan fixed at its pin, and the larger cell then overlaps its fixed
# neighbour (DPL-0033). The legalizer moves such a register by a few sites, and it is fixed again after that.
proc legalize {} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
      $inst setPlacementStatus PLACED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus FIRM
  }
}

# Set the designed transition limit of data nets before a repair step
proc set_data_transition {} {
  set_max_transition $::env(DATA_MAX_TRANSITION) [current_design]
  puts "repair: data transition limit $::env(DATA_MAX_TRANSITION) ns"
}

# Write the path reports of a stage and print its slack at both corners
proc report_stage {stage} {
  set report_dir $::env(REPORT_DIR)

  # Write paths
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 3 > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $report_dir/${stage}_hold_fast.rpt
  report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $report_dir/${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

  # Print slack by corner
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    puts [format "slack: %s %s setup %+.3f ns (TNS %.3f), hold %+.3f ns (TNS %.3f)" $stage $corner $setup $tns $hold $hold_tns]
  }

  # Print clock arrivals at registers, gated and not, and at the SRAMs
  set macro_names [::clock_arrival::macros]
  set all [::clock_arrival::latencies]
  set registers [::clock_arrival::latencies $macro_names]
  if {[dict exists $registers CLK_CORE]} {
    set register_pins [dict get $registers CLK_CORE]
    report_arrivals registers $register_pins
    lassign [split_gated $register_pins] gated ungated
    if {[dict size $gated] > 0} {
      report_arrivals "gated registers" $gated
    }
    if {[dict size $ungated] > 0} {
      report_arrivals "ungated registers" $ungated
    }
    set sram_pins [dict filter [dict get $all CLK_CORE] script {pin corners} {expr {![dict exists $register_pins $pin]}}]
    if {[dict size $sram_pins] > 0} {
      report_arrivals SRAMs $sram_pins
      report_arrivals "registers and SRAMs" [dict get $all CLK_CORE]
    }
  }

  report_data_slew $stage
  report_spares
  set electrical [exec wc -l < $report_dir/${stage}_electrical.rpt]
  puts "electrical: $stage report has $electrical lines"
  report_design_area
}
