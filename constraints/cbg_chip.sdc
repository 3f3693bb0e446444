# Chip constraints

source /opt/signoff/sdc.tcl

# Select the mode: func, standby or shift
if {[info exists ::env(CHIP_MODE)]} {
  set chip_mode $::env(CHIP_MODE)
} else {
  set chip_mode func
}
if {$chip_mode ni {func standby shift}} {
  error "cbg_chip.sdc: unknown mode $chip_mode"
}

# Clocks
if {$chip_mode eq "shift"} {
  create_clock -name SCAN_CLK -period 40.0 [get_ports SCAN_CLK]
  set_clock_uncertainty -setup 1.2 [get_clocks SCAN_CLK]
  set_clock_uncertainty -hold 0.05 [get_clocks SCAN_CLK]
} else {
  create_clock -name CLK_CORE -period 8.333 [get_ports OSC_IN]
  set_clock_uncertainty -setup 0.25 [get_clocks CLK_CORE]
  set_clock_uncertainty -hold 0.05 [get_clocks CLK_CORE]

  create_clock -name SCK -period 100.0 [get_ports SCK]
  set_clock_uncertainty -setup 3.0 [get_clocks SCK]
  set_clock_uncertainty -hold 0.05 [get_clocks SCK]

  create_clock -name CLK_WAKE -period 250.0 [get_ports CLK_WAKE]
  set_clock_uncertainty -setup 7.5 [get_clocks CLK_WAKE]
  set_clock_uncertainty -hold 0.05 [get_clocks CLK_WAKE]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$chip_mode eq "shift"} {
  # Shift mode runs every domain on SCAN_CLK through the clock muxes, with the clock gates open and the chains enabled.
  set_case_analysis 1 [get_ports TEST_MODE]
  set_case_analysis 1 [get_ports SCAN_EN]
  # Shift runs with RST_N released. In test mode RST_N reaches every register directly, and that tree is a test-only path.
  set_case_analysis 1 [get_ports RST_N]
} else {
  # The functional modes keep the clock muxes on their functional clocks and the scan muxes idle.
  set_case_analysis 0 [get_ports TEST_MODE]
  set_case_analysis 0 [get_ports SCAN_EN]
}

# Standby clock stop
if {$chip_mode eq "standby"} {
  # In standby the chip clock gate is closed, so the core and the partitions see no CLK_CORE edge and only the wake and SPI domains are timed.
  set_case_analysis 0 [get_pins u_clkrst.u_chip_gate.u_cell/GCLK]
}

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Bus-driver outputs
set bus_outputs [get_ports {TxD[*] TxEN_N[*]}]
if {$chip_mode eq "func"} {
  set_output_delay -clock CLK_CORE -max -3.667 $bus_outputs
  set_output_delay -clock CLK_CORE -min -2.0 $bus_outputs
}
if {$chip_mode eq "standby"} {
  # Standby holds the partitions in reset, so every bus-driver pin stays high (recessive, transmitter off).
  set_case_analysis 1 $bus_outputs
}

# SPI
# The host frame that wakes the chip is clocked by SCK, so the SPI pins keep their budget in standby too.
if {$chip_mode ne "shift"} {
  set_input_delay -clock SCK -clock_fall -max 40.0 [get_ports {MOSI CS_N}]
  set_input_delay -clock SCK -clock_fall -min 5.0 [get_ports {MOSI CS_N}]
  set_output_delay -clock SCK -max 20.0 [get_ports MISO]
  set_output_delay -clock SCK -min 0.0 [get_ports MISO]
}
# The input pins in the combinational fan-in of MISO, back to registers and ports
proc miso_cone {} {
  set cone [dict create]
  set nets [get_nets MISO]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] > 0} {
        continue
      }
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {![dict exists $cone [get_full_name $input]]} {
          dict set cone [get_full_name $input] 1
          lappend nets [get_nets -of_objects $input]
        }
      }
    }
  }
  return $cone
}

# The input pin where the core-ready bit meets the SCK-launched bits on the way to MISO
# The walk follows the core ready register's output through cells with one input in that fan-in, such as buffers,
# up to the first cell with more than one. A netlist where the route branches or meets nothing stops the read.
proc miso_ready_join {} {
  set cone [miso_cone]
  set pin [get_pins {core_ready$_DFF_PN0_/Q}]
  for {set step 0} {$step < 32} {incr step} {
    set next {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[dict exists $cone [get_full_name $load]]} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      error "cbg_chip.sdc: the core-ready route to MISO has [llength $next] branches after [get_full_name $pin]"
    }
    set load [lindex $next 0]
    set cell [get_cells -of_objects $load]
    set inputs 0
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[dict exists $cone [get_full_name $input]]} {
        incr inputs
      }
    }
    if {$inputs > 1} {
      return $load
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
  }
  error "cbg_chip.sdc: the core-ready route to MISO meets no other bit"
}

if {$chip_mode eq "func"} {
  # Status bit 7 drives MISO from the core ready register before the first SCK edge, so that route is bounded and not timed against the host.
  # The bound ends at the input where that bit meets the SCK-launched bits: no SCK-launched path passes that pin, so those paths keep MISO's 20 ns budget.
  # A bound to the port would have OpenSTA subtract MISO's output delay from it, and one to the pad's input would end every path there.
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [miso_ready_join]
}
if {$chip_mode eq "shift"} {
  # Shift mode gives the SPI pins no budget, so their routes through the pads are bounded like crossings.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {MOSI CS_N}]
}
if {$chip_mode eq "shift"} {
  # The tester strobes the six chain outputs 30 ns after each SCAN_CLK rise at the pin, 10 ns ahead of the next rise.
  set scan_outputs [get_ports {TxD[0] TxD[4] TxD[8] TxD[12] MISO OSC_EN}]
  set_output_delay -clock SCAN_CLK -max 10.0 $scan_outputs
  set_output_delay -clock SCAN_CLK -min 0.0 $scan_outputs
  # The other bus-driver pins carry no scan data in shift mode, so their routes through the pads are only bounded.
  set other_outputs {TxEN_N[*]}
  for {set branch 0} {$branch < 16} {incr branch} {
    if {$branch % 4 != 0} {
      lappend other_outputs "TxD\[$branch\]"
    }
  }
  set_max_delay 8.0 -ignore_clock_latency -to [get_ports $other_outputs]
}

# Oscillator enable
# OSC_EN is a level to the external oscillator, changed only on standby entry and exit, so its route through the pad is bounded and has no budget.
# In shift mode it carries the always-on chain and has the tester's budget instead.
if {$chip_mode ne "shift"} {
  set_max_delay 8.0 -ignore_clock_latency -to [get_ports OSC_EN]
}

# Asynchronous inputs
# RxD and RST_N have no clock and enter through synchronizers, so only their routes to the first stages are bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {RxD[*] RST_N}]
# The first synchronizer stages have no hold relation to these pins.
set_false_path -hold -from [get_ports {RxD[*] RST_N}]

# Crossings between CLK_CORE, SCK and CLK_WAKE
if {$chip_mode ne "shift"} {
  # The three clocks are asynchronous and every crossing passes a synchronizer or a held handshake, so each is bounded rather than timed.
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks {SCK CLK_WAKE}]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks SCK] -to [get_clocks {CLK_CORE CLK_WAKE}]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_WAKE] -to [get_clocks {CLK_CORE SCK}]
  # A synchronizer's first stage has no hold relation to the launching clock.
  set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks {SCK CLK_WAKE}]
  set_false_path -hold -from [get_clocks SCK] -to [get_clocks {CLK_CORE CLK_WAKE}]
  set_false_path -hold -from [get_clocks CLK_WAKE] -to [get_clocks {CLK_CORE SCK}]
}

# Functional crossings in shift mode
# Registers of one tree, found by walking the clock net from its mux through buffers and clock gates
proc clock_tree_registers {mux_output} {
  set registers {}
  set drivers [get_pins $mux_output]
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_register_clock]} {
          lappend registers $cell
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match *lgcp* [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  return $registers
}

# Data pins of the scan registers of one tree
proc scan_data_pins {registers} {
  set pins {}
  foreach cell $registers {
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]] > 0} {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  return $pins
}

if {$chip_mode eq "shift"} {
  array unset shift_registers
  array unset shift_data_pins
  foreach {domain mux} {core u_clkrst.u_core_clock_mux.u_cell spi u_clkrst.u_spi_clock_mux.u_cell wake u_clkrst.u_wake_clock_mux.u_cell} {
    set shift_registers($domain) [clock_tree_registers $mux/X]
    set shift_data_pins($domain) [scan_data_pins $shift_registers($domain)]
  }
  foreach from {core spi wake} {
    foreach to {core spi wake} {
      if {$from ne $to && [llength $shift_registers($from)] > 0 && [llength $shift_data_pins($to)] > 0} {
        # SCAN_EN holds every scan register on its scan input, so the functional crossings between the three trees capture nothing at their D pins, and their hold is left off as in the functional modes. The chains cross trees only into scan inputs, through lockup latches, and stay timed. make check-shift-capture shows SCE high at each of these D pins.
        set_false_path -hold -from $shift_registers($from) -to $shift_data_pins($to)
      }
    }
  }
}
