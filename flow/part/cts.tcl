# Partition clock tree and timing repair

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/part/report.tcl
read_db $::env(ODB_IN)
source flow/common/corners.tcl
source flow/common/rc.tcl
read_constraints $::env(SDC_FILE)

# Remove buffers that drive nothing
# Placement repair can leave a buffer with no load (RSZ-0104), which would otherwise stay as a dead cell.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    puts "cts: removing [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers

# Place each register gate among its registers
# A gate is a node of the tree, so it is moved to the centre of the registers that it clocks and legalized there.
# The partition gate, which the clk port feeds, keeps its place.
set microns [$block getDbUnitsPerMicron]
set gates 0
set distances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set upper [clock_source [[$inst findITerm CLK] getNet]]
  if {$upper in {port NULL} || [[$upper getMaster] getName] ne "sg13g2_slgcp_1"} {
    set partition_gate $inst
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lappend distances [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($microns)}]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  incr gates
}
if {$gates > 0} {
  puts [format "cts: %d register gates moved to the centres of their registers, from %.1f um away on average, %.1f um at most" \
    $gates [expr {[tcl::mathop::+ {*}$distances] / $gates}] [tcl::mathfunc::max {*}$distances]]
}
detailed_placement
estimate_parasitics -placement

# Build the tree below clk, the partition gate and the register gates
# Liberty allows a fanout of 8 on IHP, clock nets included, so no leaf cluster may hold more sinks than that.
# The tree builder follows the gates only when it finds the clock nets itself, so -clk_nets is not given, and its
# latency balancing then delays the ungated branches to meet the gated ones (CTS-0033).
# Dummy loads are left out because the tree builder finds no physical master for its sg13g2_inv_4 (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -dont_use_dummy_load -repair_clock_nets
report_cts

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Split the clock nets over the fanout limit
# The builder left the root of one nested gate's subtree driving 16 buffers, twice the kit's limit. The loads of each
# such driver are shared out among new buffers of the root type, so that its whole branch gains one level and stays
# balanced, and the steps below then measure it like any other.
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]] || [[$inst getFirstOutput] getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set parts [expr {int(ceil(double([llength $loads]) / $::env(CTS_CLUSTER_SIZE)))}]
  set size [expr {int(ceil(double([llength $loads]) / $parts))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set part [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set load_pins [lmap iterm $part {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    incr split
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $load_pins -net [get_nets -of_objects [lindex $load_pins 0]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split \
      -location [list [expr {double($sum_x) / [llength $part] / $microns}] [expr {double($sum_y) / [llength $part] / $microns}]]
  }
  puts "cts: [$inst getName] drove [llength $loads] clock pins, now $parts buffers"
}
estimate_parasitics -placement

# Collect the leaves of the tree below a net
# Each leaf is a net that reaches register or SRAM clock pins, with those pins, its driver and the register gate above it.
proc tree_leaves {net gate} {
  set leaves {}
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|slgcp)} $master]} {
      set below [expr {$master eq "sg13g2_slgcp_1" ? $inst : $gate}]
      lappend leaves {*}[tree_leaves [[$inst getFirstOutput] getNet] $below]
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list [[$net getFirstOutput] getInst] $sinks $gate]
  }
  return $leaves
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

proc earliest_arrival {pins} {
  set earliest Inf
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $earliest
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Collect the clock sinks below the partition gate
set root_net [[$partition_gate findITerm GCLK] getNet]
set all_sinks {}
foreach leaf [tree_leaves $root_net ""] {
  lappend all_sinks {*}[lindex $leaf 1]
}

# Take out the balancing buffers that made whole branches late
# The builder's balancing chains (delaybuf_*) overshoot some branches: in the first gated partition a chain of three
# put 170 fault-log registers 0.17 ns past the mean. A chain buffer goes when no sink below it would then lie more
# than half a delay step ahead of the mean, and the net that takes over its loads stays within the fanout limit.
set target [mean_arrival $all_sinks]
set step $::env(CTS_DELAY_STEP)
set trimmed 0
foreach round {1 2 3} {
  set removed 0
  foreach inst [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*] {
    set buffer [$block findInst $inst]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set sinks {}
    foreach leaf [tree_leaves $output ""] {
      lappend sinks {*}[lindex $leaf 1]
    }
    set loads 0
    foreach iterm [$output getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set others 0
    foreach iterm [$input getITerms] {
      incr others [$iterm isInputSignal]
    }
    if {[llength $sinks] == 0 || $others - 1 + $loads > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set delay [expr {[get_property [get_pins $inst/X] arrival_max_rise] - [get_property [get_pins $inst/A] arrival_max_rise]}]
    if {[earliest_arrival $sinks] - $delay < $target - $step / 2} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  estimate_parasitics -placement
  incr trimmed $removed
  if {$removed == 0} {
    break
  }
}
puts "cts: $trimmed balancing buffers taken out of late branches"

# Delay the early leaves
# The builder balances each gated branch against the rest by its mean arrival, which left some ungated leaves and
# whole groups up to 0.2 ns ahead. Each round gives every early unit one buffer for each step that its latest
# register lies ahead of the mean of all registers, rounded to the nearest: a register gate at its clock pin, so that
# its group moves together, and a leaf buffer of a group that stays, or of the ungated tree, at its input. No unit
# passes the mean by more than half a step, so the latest registers stay where they are, and the step is measured
# again after each round.
set target [mean_arrival $all_sinks]
set delay_count 0
foreach round {1 2 3} {
  set leaves [tree_leaves $root_net ""]
  set plan {}

  # Plan the gates, then the leaf buffers whose gate stays
  set groups [dict create]
  foreach leaf $leaves {
    lassign $leaf driver sinks gate
    if {$gate ne ""} {
      dict lappend groups $gate {*}$sinks
    }
  }
  set moving {}
  dict for {gate sinks} $groups {
    set latest [latest_arrival $sinks]
    set count [expr {int(floor(($target - $latest) / $step + 0.5))}]
    if {$count > 0} {
      lappend plan [list [list "[$gate getName]/CLK"] $gate $count $sinks $latest]
      lappend moving $gate
    }
  }
  # A leaf buffer that also drives other clock buffers keeps its timing, and its registers get a buffer of their own.
  foreach leaf $leaves {
    lassign $leaf driver sinks gate
    if {$gate in $moving || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      continue
    }
    set latest [latest_arrival $sinks]
    set count [expr {int(floor(($target - $latest) / $step + 0.5))}]
    if {$count <= 0} {
      continue
    }
    set loads 0
    foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set pins [expr {$loads == [llength $sinks] ? [list "[$driver getName]/A"] : $sinks}]
    lappend plan [list $pins $driver $count $sinks $latest]
  }
  if {[llength $plan] == 0} {
    break
  }

  # Add the buffers
  # With a single load pin each buffer goes straight before it, so repeated insertions build a chain. Several pins
  # first get one buffer of their own, and the rest of the chain goes before that buffer.
  set added 0
  foreach entry $plan {
    lassign $entry pins inst count
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
    for {set index 0} {$index < $count} {incr index} {
      incr delay_count
      set load_pins [lmap pin $pins {get_pins $pin}]
      set options [list -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $load_pins -buffer_name clock_delay_$delay_count \
        -location $location]
      if {[llength $pins] > 1} {
        lappend options -net [get_nets -of_objects [lindex $load_pins 0]] -net_name clock_delay_net_$delay_count
      }
      insert_buffer {*}$options
      if {[llength $pins] > 1} {
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]]
        set pins [list "[get_full_name $buffer]/A"]
      }
      incr added
    }
  }
  estimate_parasitics -placement

  # Measure the step that the buffers gave
  set gained 0.0
  foreach entry $plan {
    lassign $entry pin inst count sinks latest
    set gained [expr {$gained + ([latest_arrival $sinks] - $latest) / $count}]
  }
  set step [expr {max($gained / [llength $plan], 0.02)}]
  puts [format "cts: round %d delayed %d units, %d at register gates, with %d buffers of %.3f ns towards %.3f ns" \
    $round [llength $plan] [llength $moving] $added $step $target]
}
puts [format "cts: late clock arrivals from %.3f to %.3f ns after the delays" \
  [tcl::mathfunc::min {*}[lmap pin $all_sinks {get_property [get_pins $pin] arrival_max_rise}]] [latest_arrival $all_sinks]]
report_stage 5_cts_before_repair

# Repair the enable nets that the moved gates lengthened
set_data_transition
repair_design

# Repair setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# Repair hold with the scan controls free
# The functional SDC holds scan_en and test_mode, which would hide the shift paths from hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legalize
legalize
check_placement -verbose
global_connect
check_supplies

# Report
estimate_parasitics -placement
report_stage 5_cts

write_db $::env(ODB_OUT)
