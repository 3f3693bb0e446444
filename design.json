{
  "top": "cbg_chip",
  "files": [
    "rtl/cbg_pkg.sv",
    "rtl/cbg_sync.sv",
    "rtl/cbg_flop.sv",
    "rtl/cbg_reset_sync.sv",
    "rtl/cbg_clock_gate.sv",
    "rtl/cbg_clock_mux.sv",
    "rtl/cbg_sram_512x32.sv",
    "rtl/cbg_rx_front.sv",
    "rtl/cbg_decoder.sv",
    "rtl/cbg_checker.sv",
    "rtl/cbg_fault_log.sv",
    "rtl/cbg_capture.sv",
    "rtl/cbg_txd_out.sv",
    "rtl/cbg_part_regs.sv",
    "rtl/cbg_part_clkrst.sv",
    "rtl/cbg_part.sv",
    "rtl/cbg_pads.sv",
    "rtl/cbg_clkrst.sv",
    "rtl/cbg_wake.sv",
    "rtl/cbg_spi.sv",
    "rtl/cbg_spi_bridge.sv",
    "rtl/cbg_regs.sv",
    "rtl/cbg_timebase.sv",
    "rtl/cbg_schedule.sv",
    "rtl/cbg_relay.sv",
    "rtl/cbg_guardian.sv",
    "rtl/cbg_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "OSC_IN", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "SCK", "period_ns": 100, "target_ns": 100},
    {"port": "CLK_WAKE", "period_ns": 250, "target_ns": 250},
    {"port": "SCAN_CLK", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "RST_N", "active": "low", "sync": false},
  "bench": {
    "top": "cbg_chip_tb",
    "files": ["tb/cbg_tb_pkg.sv", "tb/cbg_node_model.sv", "tb/cbg_spi_host.sv", "tb/cbg_chip_tb.sv"],
    "inc": [],
    "data": ["tests/cases/sync15.hex"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=restart", "+test=standby", "+test=resets",
                 "+test=faults", "+test=sync", "+test=join", "+test=spi",
                 "+test=scan", "+test=early", "+test=qevent", "+test=qevent_w1c"]
  },
  "spec": "doc/plan.rst",
  "model": "model/cbg_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "cbg_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
