# RTL with the TxEN_N register left out of reset, which check_fourstate must reject
rtl/cbg_pkg.sv
rtl/cbg_sync.sv
rtl/cbg_reset_sync.sv
rtl/cbg_clock_gate.sv
rtl/cbg_clock_mux.sv
rtl/cbg_sram_512x32.sv
rtl/cbg_rx_front.sv
rtl/cbg_decoder.sv
rtl/cbg_checker.sv
rtl/cbg_fault_log.sv
rtl/cbg_capture.sv
tests/cases/fourstate_txen_unreset/cbg_txd_out.sv
rtl/cbg_part_regs.sv
rtl/cbg_part_clkrst.sv
rtl/cbg_part.sv
rtl/cbg_pads.sv
rtl/cbg_clkrst.sv
rtl/cbg_wake.sv
rtl/cbg_spi.sv
rtl/cbg_spi_bridge.sv
rtl/cbg_regs.sv
rtl/cbg_timebase.sv
rtl/cbg_schedule.sv
rtl/cbg_relay.sv
rtl/cbg_guardian.sv
rtl/cbg_chip.sv
