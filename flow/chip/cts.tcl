# Chip clock trees and repair

source flow/common/kit.tcl
source flow/chip/kit.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
set chip_corners {slow fast}
source flow/chip/views.tcl
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Release the placement regions
# Their members are legal in place by now. The clock and repair buffers that follow join no group, and the detailed
# placer would push them out of a region: a trial with the merge registers on a tree of their own found its leaf
# buffers at the merge region's ends, up to 400 um from their registers.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Place each register gate among its registers
# The global placer left a timebase gate 447 um from its registers, pulled by its enable logic, so its subtree would
# start from the far side. Each gate goes to the median of its load pins, and the enable net takes the distance.
set dbu [$block getDbUnitsPerMicron]
set chip_gate [$block findInst u_clkrst.u_chip_gate.u_cell]
set register_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] || $inst eq $chip_gate} {
    continue
  }
  lappend register_gates $inst
}
set moved_most 0.0
set moved_name ""
foreach gate $register_gates {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set x [expr {[lindex [lsort -integer $xs] $middle] - [[$gate getMaster] getWidth] / 2}]
  set y [expr {[lindex [lsort -integer $ys] $middle] - [[$gate getMaster] getHeight] / 2}]
  lassign [$gate getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  if {$distance > $moved_most} {
    set moved_most $distance
    set moved_name [$gate getName]
  }
  $gate setLocation $x $y
}
detailed_placement
puts [format "cts: %d register gates placed at the median of their registers, the farthest %s moved %.0f um" \
  [llength $register_gates] $moved_name $moved_most]

# Build the trees
# The partition clk pins are sinks whose own insertion comes from the views, so the builder balances them against the top's registers.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Drive the few sinks of an inverted clock straight from its inverter
# The SPI's falling-edge registers and the lockup latch beside them hang on one inverter at a leaf of the SCK tree.
# The builder gave that inverter's net a tree of its own, two levels of sg13g2_buf_16 behind an sg13g2_inv_1 for
# three sinks within 20 um, and those sinks arrived 0.36 ns after the tree's other leaves (SCK skew 0.501 ns against
# 0.5 ns in trial rel-2.1a). An inverter whose tree has at most 8 sinks drives them itself, sized up to
# INVERTED_CLOCK_CELL.
set INVERTED_CLOCK_CELL sg13g2_inv_2
proc subtree_buffers {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
      lassign [subtree_buffers [[$inst getFirstOutput] getNet]] below_buffers below_sinks
      set buffers [concat $buffers $below_buffers]
      set sinks [concat $sinks $below_sinks]
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}
set block [ord::get_db_block]
set inverted_trees 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]] || [$inst getFirstOutput] eq "NULL"} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set root {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
      set root $iterm
    }
  }
  if {$root eq ""} {
    continue
  }
  lassign [subtree_buffers $net] buffers sinks
  if {[llength $sinks] > 8} {
    continue
  }
  set net_name [$net getName]
  set sink_names [lmap iterm $sinks {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach sink $sink_names {
    lassign $sink inst_name pin_name
    set pin [get_pins -of_objects [get_cells -quiet [list $inst_name]] -filter "name == $pin_name"]
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    connect_pin $net_name $pin
  }
  foreach buffer $buffers {
    set buffer_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -quiet [list [$buffer getName]]] -filter "direction == output"]]]
    delete_instance [get_cells -quiet [list [$buffer getName]]]
    delete_net $buffer_net
  }
  replace_cell [get_cells -quiet [list [$inst getName]]] $INVERTED_CLOCK_CELL
  incr inverted_trees
  puts "cts: inverter [$inst getName] ($INVERTED_CLOCK_CELL) drives its [llength $sinks] sinks on $net_name, [llength $buffers] tree buffers removed"
}
if {$inverted_trees == 0} {
  puts "cts: no inverted clock with at most 8 sinks"
}

# Split the clock nets over the fanout limit
# The builder left the root buffer of the guardian's count subtree driving 16 clock pins, twice the kit's limit
# (chip-31). The loads of each such driver are shared out among new buffers of the driver's own type, so that its
# branch gains one level and stays balanced, and the steps below measure it like any other.
set block [ord::get_db_block]
set microns [$block getDefUnits]
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]] || [[$inst getFirstOutput] getNet] eq "NULL"} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set split_master [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "sg13g2_buf_8" : [[$inst getMaster] getName]}]
  set parts [expr {int(ceil([llength $loads] / 8.0))}]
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
    insert_buffer -buffer_cell $split_master -load_pins $load_pins -net [get_nets -of_objects [lindex $load_pins 0]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split \
      -location [list [expr {double($sum_x) / [llength $part] / $microns}] [expr {double($sum_y) / [llength $part] / $microns}]]
  }
  puts "cts: [$inst getName] drove [llength $loads] clock pins, now $parts buffers"
}
detailed_placement

# Check that every register gate is a node of the tree
# The builder takes a gate's clock pin as a sink of the tree above it and builds a subtree of its own on the gate's
# output. A gate whose output still drives more pins than the kit's fanout limit was left out of that.
set widest 0
set off_tree {}
foreach gate $register_gates {
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
  set upper [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$upper eq "NULL" || ![string match clkbuf_* [[$upper getInst] getName]]} {
    lappend off_tree [$gate getName]
  }
}
if {$widest > 8} {
  error "cts: a register gate drives $widest loads, over the fanout limit of 8"
}
puts "cts: [llength $register_gates] register gates in the tree, at most $widest loads on a gate's output,\
  [llength $off_tree] clock pins not on a tree buffer[expr {[llength $off_tree] ? " ([lindex $off_tree 0])" : ""}]"

# Read the constraints again with the trees in place
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/chip/slew.tcl
estimate_parasitics -placement

# Give the partitions a trunk of their own
# The builder drove the four partition clk pins from leaf nets that start in the band, and the global router
# detoured those long nets around the crowded channel, which clocked the south partitions 1.5 ns late. Each pin now
# gets a buffer beside it, fed by one buffer at the crossing and a chain of short nets down the channel from the chip gate.
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst u_clkrst.u_chip_gate.u_cell]
set gate_net [[$gate findITerm GCLK] getNet]
set part_load_pins {}
set centre_x 0.0
set centre_y 0.0
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set iterm [[$block findInst $name] findITerm clk]
  disconnect_pin [[$iterm getNet] getName] $name/clk
  connect_pin [$gate_net getName] $name/clk
  lappend part_load_pins [get_pins $name/clk]
  set box [$iterm getBBox]
  set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 8.0 / $dbu}]
  set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 8.0 / $dbu}]
}

# Detach the merge registers from the builder's tree
# They stand in the horizontal channel beside the crossing, and the register tree reached them down the vertical
# channel from the band, 0.9 ns after the band SRAMs (chip-25). They get a tree of their own off the partition trunk.
# The merge registers load every cycle and have no gate. One found behind a gate stops the run, since its new tree
# would bypass the gate and load it on every edge.
proc tree_source {net} {
  set driver NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
set merge_sinks {}
foreach inst [$block getInsts] {
  if {[regexp {^(rly_in_(data|en|src)|u_relay\.(ok_previous|merge_))} [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    set clock_iterm [$inst findITerm CLK]
    set source [tree_source [$clock_iterm getNet]]
    if {$source ne $chip_gate} {
      error "cts: merge register [$inst getName] is clocked through [expr {$source eq "NULL" ? "no cell" : [$source getName]}], not the chip gate"
    }
    $clock_iterm disconnect
    lappend merge_sinks $clock_iterm
  }
}
puts "cts: [llength $merge_sinks] merge registers detached from the register tree"

# Remove the builder's buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    set net_name [expr {$net ne "NULL" ? [$net getName] : ""}]
    delete_instance [$inst getName]
    if {$net_name ne ""} {
      delete_net $net_name
    }
    incr removed
    set again 1
  }
}
puts "cts: $removed buffers of the partition branch removed"
estimate_parasitics -placement

# Buffer the trunk above the crossing and beside each pin
# The crossing itself has no rows, so the root stands in the vertical channel just north of it, where the trunk arrives.
set root_y [expr {[[[$block findInst u_part0] getBBox] yMin] / double($dbu) + 6.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $part_load_pins -net [get_nets -of_objects [lindex $part_load_pins 0]] \
  -location [list $centre_x $root_y] -buffer_name part_clock_root -net_name part_clock_trunk
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set part_box [[$block findInst $name] getBBox]
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] <= [$part_box yMin] || [$box yMax] >= [$part_box yMax]} {
    set location [list $pin_x [expr {$pin_y + ($pin_y < $centre_y ? 6.0 : -6.0)}]]
  } else {
    set location [list [expr {$pin_x + ($pin_x < $centre_x ? 6.0 : -6.0)}] $pin_y]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/clk] -location $location -buffer_name part_clock_$name
}

# Find the root from the pins it drives
# insert_buffer appends a number to the name that it is given.
proc driver_inst {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}
set root [driver_inst [[driver_inst [[$block findInst u_part0] findITerm clk]] findITerm A]]
puts "cts: partition root [$root getName]"

# Chain the root back to the chip gate in steps of about 150 um
set gate_box [$gate getBBox]
set gate_x [expr {[$gate_box xMin] / double($dbu)}]
set gate_y [expr {[$gate_box yMin] / double($dbu)}]
set trunk_length [expr {abs($gate_x - $centre_x) + abs($gate_y - $root_y)}]
set trunk_steps [expr {int(ceil($trunk_length / 150.0))}]
for {set step 1} {$step < $trunk_steps} {incr step} {
  set fraction [expr {double($step) / $trunk_steps}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$root getName]/A] -buffer_name part_clock_trunk_$step \
    -location [list [expr {$gate_x + ($centre_x - $gate_x) * $fraction}] [expr {$gate_y + ($root_y - $gate_y) * $fraction}]]
}
puts [format "cts: partition trunk of %.0f um with %d buffers, root at %.1f %.1f um" $trunk_length [expr {$trunk_steps - 1}] $centre_x $root_y]
estimate_parasitics -placement

# Build the merge registers' tree beside the partition root
# One buffer at the root feeds a leaf buffer for every eight registers along the channel. The chains below then
# delay the whole branch to the partition registers' latency.
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
proc add_clock_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}
set trunk_net [[$root findITerm X] getNet]
set root_box [$root getBBox]
set merge_net [add_clock_buffer $block $buffer_16 merge_clock_root [$root_box xMin] [expr {[$root_box yMax] + 4 * $dbu}] $trunk_net]
proc compare_x {a b} {
  expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
}
set ordered [lsort -command compare_x $merge_sinks]
set leaf_count 0
for {set first 0} {$first < [llength $ordered]} {incr first 8} {
  set cluster [lrange $ordered $first [expr {$first + 7}]]
  set x 0
  set y 0
  foreach iterm $cluster {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set leaf_net [add_clock_buffer $block $buffer_8 merge_clock_leaf_$leaf_count \
    [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}] $merge_net]
  foreach iterm $cluster {
    $iterm connect $leaf_net
  }
  incr leaf_count
}
puts "cts: merge tree of $leaf_count leaves off the partition root"

# Buffer the register clock pins far from their drivers
# The builder hung two u_clkrst registers in the horizontal channel straight on a 1.1 mm branch from the band, and
# their clock edge read 203 ps at the typical corner against 150 ps (chip-25). Each group of such pins within
# 100 um gets a buffer beside it.
set far_limit [expr {200 * $dbu}]
set far_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set driver_box [[$driver getInst] getBBox]
  set far [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]) > $far_limit} {
      dict lappend far "[expr {[$box xMin] / (100 * $dbu)}],[expr {[$box yMin] / (100 * $dbu)}]" $iterm
    }
  }
  dict for {cell pins} $far {
    set box [[[lindex $pins 0] getInst] getBBox]
    foreach iterm $pins {
      $iterm disconnect
    }
    set leaf_net [add_clock_buffer $block $buffer_8 clock_far_$far_count [$box xMin] [expr {[$box yMax] + 2 * $dbu}] $net]
    foreach iterm $pins {
      $iterm connect $leaf_net
    }
    incr far_count
  }
}
puts "cts: $far_count buffers beside register clock pins far from their drivers"
estimate_parasitics -placement

# Find the branches of CLK_CORE that reach no partition
# The builder balances the partition clk pins as sinks, but each partition's own tree adds its internal latency
# behind the pin, so the top's registers and SRAMs would be clocked about that much earlier than the partitions'.
set clock_cell_pattern {^sg13g2_(buf|inv|slgcp|lgcp|mux2)}
proc subtree_reaches_partition {iterm} {
  global clock_cell_pattern
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "cbg_part"} {
    return 1
  }
  if {![regexp $clock_cell_pattern $master]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [subtree_reaches_partition $load]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc subtree_sinks {iterm} {
  global clock_cell_pattern
  set inst [$iterm getInst]
  if {![regexp $clock_cell_pattern [[$inst getMaster] getName]]} {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks {*}[subtree_sinks $load]
        }
      }
    }
  }
  return $sinks
}

# Collect, for each net on the way to the partitions, the load pins whose branches hold only top sinks
proc top_branches {net} {
  global clock_cell_pattern
  set branches {}
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[subtree_reaches_partition $load]} {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq "cbg_part"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches {*}[top_branches [$output getNet]]
        }
      }
    } else {
      lappend loads $load
    }
  }
  if {[llength $loads] > 0} {
    lappend branches [list $net $loads]
  }
  return $branches
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Find the leaves below a net, each with the register gate above it
proc top_leaves {net gate} {
  global clock_cell_pattern chip_gate
  set leaves {}
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "cbg_part"} {
      continue
    }
    if {[regexp $clock_cell_pattern $master]} {
      set below $gate
      if {[regexp {^sg13g2_s?lgcp} $master] && $inst ne $chip_gate} {
        set below $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[top_leaves [$output getNet] $below]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $net $sinks $gate]
  }
  return $leaves
}

# Group the leaves by the register gate above them
proc gate_groups {leaves} {
  set groups [dict create]
  foreach leaf $leaves {
    lassign $leaf net sinks gate
    if {$gate ne ""} {
      dict lappend groups $gate {*}$sinks
    }
  }
  return $groups
}

# Add one buffer in front of the given load pins
# With a single load pin the buffer goes straight before it, so repeated calls build a chain towards the load.
set chain 0
proc add_delay {load_pins location} {
  global chain
  incr chain
  set options [list -buffer_cell sg13g2_buf_4 -load_pins $load_pins -location $location -buffer_name clock_delay_$chain]
  if {[llength $load_pins] > 1} {
    lappend options -net [get_nets -of_objects [lindex $load_pins 0]] -net_name clock_delay_net_$chain
  }
  insert_buffer {*}$options
}

# Add a chain of buffers in front of the given load pins
# Several pins first get one buffer of their own, so that the other loads of their net keep their timing, and the
# rest of the chain goes before that buffer.
proc add_delays {load_pins location count} {
  add_delay $load_pins $location
  if {[llength $load_pins] > 1} {
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]
    set load_pins [get_pins "[get_full_name [get_cells -of_objects $driver]]/A"]
  }
  for {set index 1} {$index < $count} {incr index} {
    add_delay $load_pins $location
  }
}

# Detach every top branch from the nets that reach the partitions
# A branch that shares a net with partition pins loads it, so the partitions' arrival is only known once each
# branch sits behind a buffer of its own. Each pin is looked up alone, since a list of names would have its
# escaped brackets quoted twice.
set free_clock [[[$block findInst u_clkrst.u_core_clock_mux.u_cell] findITerm X] getNet]
set chains {}
foreach branch [top_branches $free_clock] {
  lassign $branch net loads
  set sinks {}
  set load_pins {}
  foreach load $loads {
    lappend sinks {*}[subtree_sinks $load]
    lappend load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  }
  set location [location_of [[$net getFirstOutput] getInst]]
  add_delay $load_pins $location
  lappend chains [list $load_pins $location $sinks]
}
estimate_parasitics -placement

# Aim every top sink at the partition registers' latency at the slow corner
# The partition view gives its internal latency as the clk pin's max_clock_tree_path arc.
set view [open $part_lib(slow)]
set view_text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view_text -> part_internal]} {
  error "cts: no max_clock_tree_path arc in $part_lib(slow)"
}
set part_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cbg_part"} {
    lappend part_pins "[$inst getName]/clk"
  }
}
set target [expr {[mean_arrival $part_pins] + $part_internal}]
puts [format "cts: partition registers at %.3f ns (pins plus %.3f ns inside)" $target $part_internal]

# Bring the late gated groups forward
# The builder hangs the register gates on its macro tree beside the SRAMs, and that tree's leaves spread by over
# half a nanosecond. The steps below only delay, so a group that ends well after its branch's mean holds the whole
# branch back. A gate whose group ends more than LATE_ALLOWANCE_NS after the mean takes its clock from the builder's
# net one level up, where that net has room under the fanout limit, for at most two levels.
set late_allowance $::env(LATE_ALLOWANCE_NS)
set raised {}
foreach pass {1 2} {
  set mean_of [dict create]
  foreach entry $chains {
    set sinks [lindex $entry 2]
    set branch_mean [mean_arrival $sinks]
    foreach sink $sinks {
      dict set mean_of $sink $branch_mean
    }
  }
  set moved 0
  dict for {gate group} [gate_groups [top_leaves $free_clock ""]] {
    if {![dict exists $mean_of [lindex $group 0]]} {
      continue
    }
    set latest [latest_arrival $group]
    set branch_mean [dict get $mean_of [lindex $group 0]]
    if {$latest - $branch_mean <= $late_allowance} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set upper [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match clkbuf_* [$upper getName]]} {
      continue
    }
    set upper_net [[$upper findITerm A] getNet]
    set upper_driver [$upper_net getFirstOutput]
    set loads 0
    foreach iterm [$upper_net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$upper_driver eq "NULL" || ![string match clkbuf_* [[$upper_driver getInst] getName]] || $loads >= 8} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper_net
    puts [format "cts: gated leaf %s: %d sinks end %.3f ns after the branch mean, clock taken from %s" \
      [$gate getName] [llength $group] [expr {$latest - $branch_mean}] [$upper_net getName]]
    incr moved
    lappend raised [$gate getName]
  }
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}
puts "cts: [llength [lsort -unique $raised]] register gates moved up the tree by [llength $raised] levels in all"

# Lengthen each branch's chain until its sinks reach the target on average
# A late sink stays where the chain puts it, so the chain stops before the branch's latest sink passes the target by
# LATE_ALLOWANCE_NS.
set chain_step 0.1
foreach entry $chains {
  lassign $entry load_pins location sinks
  set before [mean_arrival $sinks]
  set count 1
  set arrival $before
  set latest [latest_arrival $sinks]
  while {$target - $arrival > $chain_step / 2 && $latest + $chain_step < $target + $late_allowance && $count < 40} {
    add_delay $load_pins $location
    incr count
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $sinks]
    set latest [latest_arrival $sinks]
    set chain_step [expr {max($arrival - $previous, 0.05)}]
  }
  puts [format "cts: %d sinks from %.3f to %.3f ns with %d buffers, the latest at %.3f ns" \
    [llength $sinks] $before $arrival $count $latest]
}

# Delay the early leaves of those branches
# The band spans the core, so the register tree's leaves spread by almost a nanosecond. Each round measures every
# leaf once and adds whole buffers in front of it, rounding down so that no leaf passes the target. A leaf on a clock
# buffer's net takes them at the buffer's input. A leaf behind a register gate takes them at the gate's clock pin, so
# that the gate and its whole group move together, rounded by the group's latest sink. Leaves still early inside a
# group then take their own at their buffers in the next round.
set leaf_step $chain_step
set gated_delayed [dict create]
foreach round {1 2 3} {
  set leaves [top_leaves $free_clock ""]
  set groups [gate_groups $leaves]
  set plan {}

  # Plan the gates first, then the buffered leaves of groups that stay where they are
  # The first round moves whole groups only, since a leaf planned beside its moving gate would be delayed twice.
  set moving {}
  dict for {gate sinks} $groups {
    set arrival [latest_arrival $sinks]
    set count [expr {int(floor(($target - $arrival) / $leaf_step))}]
    if {$count > 0} {
      lappend plan [list [list "[$gate getName]/CLK"] [location_of $gate] $count [mean_arrival $sinks] $sinks $gate [$gate getName]]
      lappend moving $gate
    }
  }
  # A leaf that shares its net with other clock cells, such as an SRAM on the builder's macro tree beside register
  # gates, takes its buffers in front of its own sinks only: delayed at the driver, it took the gates along and
  # put their groups up to 0.7 ns past the target.
  if {$round > 1} {
    foreach leaf $leaves {
      lassign $leaf net sinks gate
      set driver [[$net getFirstOutput] getInst]
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$gate in $moving || $driver eq $gate} {
        continue
      }
      set arrival [mean_arrival $sinks]
      set count [expr {int(floor(($target - $arrival) / $leaf_step))}]
      if {$count <= 0} {
        continue
      }
      if {$loads == [llength $sinks] && [string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
        set pins [list "[$driver getName]/A"]
        set location [location_of $driver]
      } else {
        set pins $sinks
        set location [location_of [[$net getFirstOutput] getInst]]
      }
      set label [expr {$gate eq "" ? "" : "[$gate getName] at [$driver getName]"}]
      lappend plan [list $pins $location $count $arrival $sinks $gate $label]
    }
  }

  # Add the buffers
  set added 0
  foreach entry $plan {
    lassign $entry pins location count arrival sinks gate label
    set load_pins {}
    foreach pin $pins {
      lappend load_pins [get_pins $pin]
    }
    add_delays $load_pins $location $count
    incr added $count
  }
  estimate_parasitics -placement

  # Measure the gain and list every gated leaf delayed
  set gained 0.0
  foreach entry $plan {
    lassign $entry pins location count arrival sinks gate label
    set now [mean_arrival $sinks]
    set gained [expr {$gained + ($now - $arrival) / $count}]
    if {$gate ne ""} {
      set at [expr {[llength $pins] == 1 ? [lindex $pins 0] : "its sinks"}]
      puts [format "cts: gated leaf %s: %d sinks, %d buffers at %s, %+.3f ns (%.3f to %.3f ns)" \
        $label [llength $sinks] $count $at [expr {$now - $arrival}] $arrival $now]
      dict incr gated_delayed $gate $count
    }
  }
  if {[llength $plan] > 0} {
    set leaf_step [expr {max($gained / [llength $plan], 0.05)}]
  }
  puts [format "cts: round %d delayed %d leaves, %d of them at their gates, with %d buffers, %.3f ns a buffer" \
    $round [llength $plan] [llength $moving] $added $leaf_step]
}

# Report the gated groups against the target
set late_groups {}
set gated_sinks 0
dict for {gate sinks} [gate_groups [top_leaves $free_clock ""]] {
  incr gated_sinks [llength $sinks]
  set latest [latest_arrival $sinks]
  if {$latest > $target + $late_allowance} {
    lappend late_groups [format "%s %.3f ns" [$gate getName] $latest]
  }
}
puts [format "cts: %d gated sinks behind %d register gates, %d gates delayed with %d buffers, %d groups past %.3f ns%s" \
  $gated_sinks [llength $register_gates] [dict size $gated_delayed] [tcl::mathop::+ 0 {*}[dict values $gated_delayed]] \
  [llength $late_groups] [expr {$target + $late_allowance}] [expr {[llength $late_groups] ? " ([join $late_groups {, }])" : ""}]]

# Clock the merge registers later
# The one-cycle merge starts at a partition register behind the partition's tree and its rly_ok output path, and
# about twenty levels of owner selection follow. The merge registers feed the partitions' TxD registers, which
# have most of the cycle to spare, so each one takes its clock through extra buffers (MERGE_CLOCK_DELAY_NS).
set merge_delay $::env(MERGE_CLOCK_DELAY_NS)
set merge_buffers [expr {int(round($merge_delay / $leaf_step))}]
set merge_count 0
foreach inst [$block getInsts] {
  if {![regexp {^rly_in_(data|en|src)} [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins "[$inst getName]/CLK"]
  for {set index 0} {$index < $merge_buffers} {incr index} {
    add_delay $clock_pin [location_of $inst]
  }
  incr merge_count
}
estimate_parasitics -placement
puts [format "cts: %d merge registers clocked %d buffers later (%.2f ns planned)" $merge_count $merge_buffers $merge_delay]

# Legalize the tree buffers
detailed_placement

# Repair setup, then hold at both corners
# The data transitions are left to the global route stage. A repair_design here put four repeaters on the south
# partitions' nets beside the crossing, and the global router then detoured the merge nets by 3 mm (-6.4 ns).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the trees
set report_dir $::env(REPORT_DIR)
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach clock {CLK_CORE SCK CLK_WAKE} {
    puts "cts: $clock at the $corner corner"
    report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 3
  }
}
report_clock_skew > $report_dir/5_1_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 -corner slow > $report_dir/5_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $report_dir/5_1_cts_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_data_slew 5_1_cts
report_design_area

write_db $::env(ODB_OUT)
puts "cts: wrote $::env(ODB_OUT)"
