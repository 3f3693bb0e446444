# Data transition limit of the repair stages

# Hold the core's data nets to the designed transition
# The kit allows 2.5 ns, and the 1.2 worst path met a 2.24 ns edge at an X1 NOR3, which cost delay and
# short-circuit current. The limit is set here in the repair stages only, so that the constraints and sign-off keep
# the kit's limits. Repair leaves the pad nets alone, since they carry the board's load and keep the pads' own limits.
set_max_transition $::env(DATA_MAX_TRANSITION) [current_design]
puts "repair: data transition limit $::env(DATA_MAX_TRANSITION) ns"

# Print the worst transition at the core's data pins, with the count over the limit
# Clock pins have limits of their own, and the pins on port nets face the board.
proc report_data_slew {stage} {
  set limit $::env(DATA_MAX_TRANSITION)
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [sta::is_clock $pin]} {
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
