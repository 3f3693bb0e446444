# Chip power grid

source flow/common/kit.tcl
source flow/chip/kit.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the channels from the placed partitions
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set part_west [expr {[[[$block findInst u_part0] getBBox] xMax] / double($dbu)}]
set part_east [expr {[[[$block findInst u_part1] getBBox] xMin] / double($dbu)}]
set band_south [expr {[[[$block findInst u_part0] getBBox] yMax] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]
set channel_centre [expr {($part_west + $part_east) / 2.0}]
puts "pdn: vertical channel from $part_west to $part_east um, band above $band_south um"

# Core ring and rails
# TopMetal2 lines wider than 5 um that run side by side for more than 50 um stand 5 um apart (the kit's TM2.bR), so
# the ring's two nets and each pair of TopMetal2 straps are 5 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Run TopMetal1 stripe pairs down the three vertical channels
# The edge channels lie at equal distances either side of the centre channel, so one pitch places a pair in each.
# The stripes are kept narrow because their via stacks down to Metal1 block Metal2 to Metal5 in the channel.
set stripe_width 2.2
set stripe_gap 2.0
set west_channel [expr {([$core xMin] + [[[$block findInst u_part0] getBBox] xMin]) / 2.0 / $dbu}]
set pitch [expr {$channel_centre - $west_channel}]
set offset [expr {$west_channel - $core_west - ($stripe_width + $stripe_gap) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $stripe_gap -pitch $pitch -offset $offset \
  -extend_to_core_ring

# Lay TopMetal2 straps over the whole core
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Feed the band rows with TopMetal1 stripes
# Fourteen pairs sit between each two channel pairs, so that none lands in a channel, whose tracks its via stacks would block.
set band_pitch [expr {round($pitch / 14.0 / 0.01) * 0.01}]
set band_offset [expr {round(($west_channel - $core_west + $band_pitch / 2.0 - 6.0) / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $band_pitch -offset $band_offset -extend_to_core_ring

# Join the partitions at their TopMetal1 pins
define_pdn_grid -name partition -macro -cells cbg_part -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Reach the SRAM supply pins with Metal5
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo {10.0 10.0 10.0 10.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Clear the channel crossing of supply shapes
# The crossing carries the vertical channel's traffic over the horizontal one. The centre stripe pair's via stacks
# down to the rails there left Metal2 to Metal5 spacing errors in the detailed route (chip-24). Both halves of the pair
# stay fed by the TopMetal2 straps, and the rails that pass the crossing by the band stripes either side of it.
# The rails on the crossing's north and south edges keep their vias, so the box stops a micron short of them.
set crossing_west [[[$block findInst u_part0] getBBox] xMax]
set crossing_east [[[$block findInst u_part1] getBBox] xMin]
set crossing_south [expr {[[[$block findInst u_part2] getBBox] yMax] + $dbu}]
set crossing_north [expr {[[[$block findInst u_part0] getBBox] yMin] - $dbu}]
set removed_vias 0
set split_stripes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set shapes [$swire getWires]
    foreach shape $shapes {
      if {[$shape xMax] <= $crossing_west || [$shape xMin] >= $crossing_east || [$shape yMax] <= $crossing_south || [$shape yMin] >= $crossing_north} {
        continue
      }
      if {[$shape isVia]} {
        odb::dbSBox_destroy $shape
        incr removed_vias
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ne "TopMetal1" || [$shape getDY] <= [$shape getDX]} {
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $shape
      if {$y1 < $crossing_south} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $crossing_south STRIPE
      }
      if {$y2 > $crossing_north} {
        odb::dbSBox_create $swire $layer $x1 $crossing_north $x2 $y2 STRIPE
      }
      incr split_stripes
    }
  }
}
puts "pdn: crossing cleared of $split_stripes stripes and $removed_vias vias"
if {$split_stripes != 2} {
  error "pdn: expected the centre stripe pair at the crossing, found $split_stripes stripes"
}

# Join the core ring to the supply pads
# Each supply pad gets a strap from its bar to its own ring, with TopVia2 arrays where the layers change.
# pdngen's -connect_to_pads is left off: with every pad's supply pins on VDD and VSS it strapped the ring to
# all pads, and one of its VSS straps overlapped a VDD pad strap (chip-23's VDD-VSS short in LVS).
# A strap that crosses the other ring is cut to the widest gap between that net's straps and stripes.
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]
set um [expr {double($dbu)}]
set via_count 0

proc side_of {box core} {
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box xMax] <= [$core xMin]} { return west }
  return east
}

proc ring_box {net layer side core} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      switch $side {
        north { set hit [expr {[$box yMin] >= [$core yMax] && [$box getDX] > [$core dx] / 2}] }
        south { set hit [expr {[$box yMax] <= [$core yMin] && [$box getDX] > [$core dx] / 2}] }
        west { set hit [expr {[$box xMax] <= [$core xMin] && [$box getDY] > [$core dy] / 2}] }
        east { set hit [expr {[$box xMin] >= [$core xMax] && [$box getDY] > [$core dy] / 2}] }
      }
      if {$hit} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "pdn: no ring on [$layer getName] for [$net getName] on the $side side"
}

# Map a pad-local span (along the side, from the outer edge) to a die box
proc pad_box {pad side along_low along_high depth_low depth_high} {
  set box [$pad getBBox]
  switch $side {
    south { return [list [expr {[$box xMin] + $along_low}] [expr {[$box yMin] + $depth_low}] [expr {[$box xMin] + $along_high}] [expr {[$box yMin] + $depth_high}]] }
    north { return [list [expr {[$box xMin] + $along_low}] [expr {[$box yMax] - $depth_high}] [expr {[$box xMin] + $along_high}] [expr {[$box yMax] - $depth_low}]] }
    west { return [list [expr {[$box xMin] + $depth_low}] [expr {[$box yMin] + $along_low}] [expr {[$box xMin] + $depth_high}] [expr {[$box yMin] + $along_high}]] }
    east { return [list [expr {[$box xMax] - $depth_high}] [expr {[$box yMin] + $along_low}] [expr {[$box xMax] - $depth_low}] [expr {[$box yMin] + $along_high}]] }
  }
}

# Stretch a pad box towards the core until it covers a ring box
proc reach {box ring side} {
  lassign $box x1 y1 x2 y2
  lassign $ring rx1 ry1 rx2 ry2
  switch $side {
    south { return [list $x1 $y1 $x2 $ry2] }
    north { return [list $x1 $ry1 $x2 $y2] }
    west { return [list $x1 $y1 $rx2 $y2] }
    east { return [list $rx1 $y1 $x2 $y2] }
  }
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# Narrow a strap to the widest stretch clear of another net's shapes on its layer
proc clear_span {box layer other side spacing} {
  lassign $box x1 y1 x2 y2
  set vertical [expr {$side in {north south}}]
  set low [expr {$vertical ? $x1 : $y1}]
  set high [expr {$vertical ? $x2 : $y2}]
  set blocked {}
  foreach swire [$other getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      if {[$shape xMin] >= $x2 + $spacing || [$shape xMax] <= $x1 - $spacing || [$shape yMin] >= $y2 + $spacing || [$shape yMax] <= $y1 - $spacing} {
        continue
      }
      if {$vertical} {
        lappend blocked [list [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
      } else {
        lappend blocked [list [expr {[$shape yMin] - $spacing}] [expr {[$shape yMax] + $spacing}]]
      }
    }
  }
  set free [list [list $low $high]]
  foreach span $blocked {
    lassign $span b1 b2
    set next {}
    foreach piece $free {
      lassign $piece f1 f2
      if {$b1 > $f1} { lappend next [list $f1 [expr {min($f2, $b1)}]] }
      if {$b2 < $f2} { lappend next [list [expr {max($f1, $b2)}] $f2] }
    }
    set free [lmap piece $next {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}]
  }
  set best {}
  foreach piece $free {
    if {$best eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $piece
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best b1 b2
  if {$vertical} {
    return [list $b1 $y1 $b2 $y2]
  }
  return [list $x1 $b1 $x2 $b2]
}

# Make a TopVia2 array that fills a box
# Cuts are left out within the cut spacing of a via already on the net, such as pdngen's where a core strap meets the
# ring, since cuts of two arrays at unrelated offsets would merge or stand too close (TV2.a, TV2.b).
proc topvia2 {block swire box} {
  global tm1 tm2 cut via_count
  lassign $box x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set size 900
  set pitch 1960
  set space 1060
  set enclosure 500
  set keepout {}
  set inside 0
  foreach other [[$swire getNet] getSWires] {
    foreach shape [$other getWires] {
      if {![$shape isVia]} {
        continue
      }
      if {[$shape xMin] >= $x2 + $space || [$shape xMax] <= $x1 - $space || [$shape yMin] >= $y2 + $space || [$shape yMax] <= $y1 - $space} {
        continue
      }
      if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
        incr inside
      }
      lappend keepout [list [expr {[$shape xMin] - $space}] [expr {[$shape yMin] - $space}] [expr {[$shape xMax] + $space}] [expr {[$shape yMax] + $space}]]
    }
  }
  set columns [expr {max(1, ($width - 2 * $enclosure - $size) / $pitch + 1)}]
  set rows [expr {max(1, ($height - 2 * $enclosure - $size) / $pitch + 1)}]
  # Keep the via's origin, metal and cuts on the 5 nm grid.
  set centre_x [expr {5 * round(($x1 + $x2) / 10.0)}]
  set centre_y [expr {5 * round(($y1 + $y2) / 10.0)}]
  set x0 [expr {5 * round(-(($columns - 1) * $pitch + $size) / 10.0)}]
  set y0 [expr {5 * round(-(($rows - 1) * $pitch + $size) / 10.0)}]
  set cuts {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set cx [expr {$x0 + $column * $pitch}]
      set cy [expr {$y0 + $row * $pitch}]
      set ax [expr {$centre_x + $cx}]
      set ay [expr {$centre_y + $cy}]
      set clear 1
      foreach zone $keepout {
        lassign $zone kx1 ky1 kx2 ky2
        if {$ax < $kx2 && $ax + $size > $kx1 && $ay < $ky2 && $ay + $size > $ky1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend cuts [list $cx $cy]
      }
    }
  }

  # Where the net's own vias fill the box, the strap already meets the ring through them.
  if {[llength $cuts] == 0} {
    if {$inside == 0} {
      error "pdn: no room for a TopVia2 cut in [join $box]"
    }
    puts "pdn: $inside of the net's own vias fill [join $box]"
    return
  }
  set via [odb::dbVia_create $block "pad_strap_via_$via_count"]
  incr via_count
  odb::dbBox_create $via $tm1 [expr {$x1 - $centre_x}] [expr {$y1 - $centre_y}] [expr {$x2 - $centre_x}] [expr {$y2 - $centre_y}]
  odb::dbBox_create $via $tm2 [expr {$x1 - $centre_x}] [expr {$y1 - $centre_y}] [expr {$x2 - $centre_x}] [expr {$y2 - $centre_y}]
  foreach cut_position $cuts {
    lassign $cut_position cx cy
    odb::dbBox_create $via $cut $cx $cy [expr {$cx + $size}] [expr {$cy + $size}]
  }
  odb::dbSBox_create $swire $via $centre_x $centre_y STRIPE
}

# Split a strap into fingers
# TopMetal1 and TopMetal2 wider than 30 um need slits (Slt.c), so a pad strap is drawn as fingers of 20 um at most.
# Fingers run over 50 um from the pad to the ring, so on TopMetal2 they stand 5 um apart (TM2.bR); on TopMetal1 3 um.
proc fingers {box side layer} {
  global um tm2
  lassign $box x1 y1 x2 y2
  set vertical [expr {$side in {north south}}]
  set low [expr {$vertical ? $x1 : $y1}]
  set high [expr {$vertical ? $x2 : $y2}]
  set gap [expr {round(($layer eq $tm2 ? 5.0 : 3.0) * $um)}]
  set most [expr {round(20.0 * $um)}]
  set count [expr {int(ceil(($high - $low + $gap) / double($most + $gap)))}]
  # An odd count keeps a finger on the strap's centre line, where the sign-off feed points sit.
  if {$count % 2 == 0} {
    incr count
  }
  set width [expr {($high - $low - ($count - 1) * $gap) / $count}]
  set result {}
  # Finger edges stay on the 5 nm manufacturing grid.
  for {set index 0} {$index < $count} {incr index} {
    set a [expr {5 * round(($low + $index * ($width + $gap)) / 5.0)}]
    set b [expr {$index == $count - 1 ? $high : 5 * round(($low + $index * ($width + $gap) + $width) / 5.0)}]
    lappend result [expr {$vertical ? [list $a $y1 $b $y2] : [list $x1 $a $x2 $b]}]
  }
  return $result
}

proc sbox {swire layer box} {
  lassign $box x1 y1 x2 y2
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
}

# Close the gaps between fingers where another shape of the net crosses them
# A core strap or ring that covers the gap between two fingers only in part would leave a slit between its edge and a
# finger's, narrower than the layer's 2.0 um space (TM2.b). Over the stretch where such a shape lies across the
# fingers, the gap is filled whole.
proc bridge {swire layer fingers side} {
  set vertical [expr {$side in {north south}}]
  set crossing {}
  foreach other [[$swire getNet] getSWires] {
    foreach shape [$other getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend crossing [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set patches 0
  for {set index 1} {$index < [llength $fingers]} {incr index} {
    lassign [lindex $fingers [expr {$index - 1}]] ax1 ay1 ax2 ay2
    lassign [lindex $fingers $index] bx1 by1 bx2 by2
    set gap [expr {$vertical ? [list $ax2 $ay1 $bx1 $ay2] : [list $ax1 $ay2 $ax2 $by1]}]
    lassign $gap gx1 gy1 gx2 gy2
    foreach shape $crossing {
      lassign $shape sx1 sy1 sx2 sy2
      if {$sx1 >= $gx2 || $sx2 <= $gx1 || $sy1 >= $gy2 || $sy2 <= $gy1} {
        continue
      }
      if {$vertical} {
        sbox $swire $layer [list $gx1 [expr {max($sy1, $gy1)}] $gx2 [expr {min($sy2, $gy2)}]]
      } else {
        sbox $swire $layer [list [expr {max($sx1, $gx1)}] $gy1 [expr {min($sx2, $gx2)}] $gy2]
      }
      incr patches
    }
  }
  return $patches
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set strap_low [expr {round(7.5 * $um)}]
set strap_high [expr {round(72.5 * $um)}]
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set side [side_of [$pad getBBox] $core]
  set ring_layer [expr {$side in {north south} ? $tm2 : $tm1}]
  set net [expr {$master eq "sg13g2_IOPadVdd" ? $vdd : $vss}]
  set other [expr {$net eq $vdd ? $vss : $vdd}]
  set swire [odb::dbSWire_create $net ROUTED]
  set ring [ring_box $net $ring_layer $side $core]
  if {$net eq $vdd} {
    # VDD leaves the pad's TopMetal2 pin and meets the outer ring
    set strap [reach [pad_box $pad $side $strap_low $strap_high [expr {round(141.5 * $um)}] [expr {round(156.5 * $um)}]] $ring $side]
    set strap_fingers [fingers $strap $side $tm2]
    foreach finger $strap_fingers {
      sbox $swire $tm2 $finger
      if {$ring_layer eq $tm1} {
        topvia2 $block $swire [overlap $finger $ring]
      }
    }
    set bridged [bridge $swire $tm2 $strap_fingers $side]
  } elseif {$side in {north south}} {
    # VSS crosses the VDD ring on TopMetal1 and drops onto its own ring
    set bridged 0
    set strap [reach [pad_box $pad $side $strap_low $strap_high [expr {round(160.0 * $um)}] [expr {round(178.0 * $um)}]] $ring $side]
    set strap [clear_span $strap $tm1 $other $side [expr {round(2.0 * $um)}]]
    foreach finger [fingers $strap $side $tm1] {
      sbox $swire $tm1 $finger
      topvia2 $block $swire [overlap $finger $ring]
    }
  } else {
    # VSS rises to TopMetal2 over the pad's bar and crosses the VDD ring there
    set bar [pad_box $pad $side $strap_low $strap_high [expr {round(160.0 * $um)}] [expr {round(178.0 * $um)}]]
    set strap [clear_span [reach $bar $ring $side] $tm2 $other $side [expr {round(2.0 * $um)}]]
    set strap_fingers [fingers $strap $side $tm2]
    foreach finger $strap_fingers {
      sbox $swire $tm2 $finger
      topvia2 $block $swire [overlap $finger $bar]
      topvia2 $block $swire [overlap $finger $ring]
    }
    set bridged [bridge $swire $tm2 $strap_fingers $side]
  }
  lassign $strap x1 y1 x2 y2
  puts [format "pdn: %s strap on the %s side, %.1f um wide, %d finger gaps closed where the net crosses them" [$pad getName] $side \
    [expr {($side in {north south} ? $x2 - $x1 : $y2 - $y1) / $um}] $bridged]
}

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
write_db $::env(ODB_OUT)
puts "pdn: wrote $::env(ODB_OUT)"
