# Where a bound on the core-ready route to MISO may end (run: sta -no_splash -exit tests/cases/miso_bound/miso_bound.tcl)
# For each end of the bound, list the SCK-launched path to the port and the core-ready path. A bound at the pad's
# input (release 1.0) leaves the SCK path untimed; a bound at the port has the port's 20 ns output delay subtracted
# from it; a bound at the core-ready bit's own input (release 1.1) keeps the SCK path against its budget.
set here [file dirname [info script]]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach end {pad_input port join_input} {
  # A fresh read and link for each case drops the previous case's constraints
  read_verilog $here/miso_bound.v
  link_design miso_bound
  create_clock -name CLK_CORE -period 8.333 [get_ports clk_core]
  create_clock -name SCK -period 100 [get_ports sck]
  set_load 10 [get_ports miso]
  set_output_delay -clock SCK -max 20.0 [get_ports miso]
  set_output_delay -clock SCK -min 0.0 [get_ports miso]
  set to [dict get {pad_input {get_pins u_pad_miso/c2p} port {get_ports miso} join_input {get_pins join_gate/A}} $end]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [{*}$to]
  puts "=== bound to the $end"
  report_checks -from [get_clocks SCK] -to [get_ports miso] -format end
  report_checks -from [get_clocks CLK_CORE] -format end
}
