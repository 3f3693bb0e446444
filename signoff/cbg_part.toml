# Ilvaite-CBG branch partition
include = "signoff/cbg_part.limits.toml"
design = "designs/cbg_part.json"

[files]
synth = "build/cbg_part/1_synth.v"
odb = "build/cbg_part/final.odb"
gds = "build/cbg_part/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/cbg_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbg_part.shift.sdc"]

# Port budgets, as the partition's SDC sets them
# part_id is tied per instance in cbg_chip
[[timing.port]]
name = "part_id*"
input_ns = [0.0, 1.0]

# the merge register sits beside the inner corner
[[timing.port]]
name = "rly_in_*"
modes = ["func"]
input_ns = [0.3, 2.5]

# TxD and TxEN_N registers get 1.5 ns to the pin, and the pad with its 10 pF load belongs to the chip
[[timing.port]]
name = "txd*"
modes = ["func"]
output_ns = [0.0, 6.833]
load_ff = 50

[[timing.port]]
name = "txen_n*"
modes = ["func"]
output_ns = [0.0, 6.833]
load_ff = 50

# other top-side ports come from the band's registers down the vertical channel
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.3, 4.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift through the chip's test muxes
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan chain
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "registers are swapped for scan twins before the power grid and stitched by location after global placement"

# Corners with the pad library, which the chip testbench around the partition needs
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rxd"]
modes = ["func"]
reason = "branch receive data from the pads, two synchronizer flops per branch"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset request from the top, asserted asynchronously and released by the partition's reset synchronizer"

# Power at the workload, typical corner, mode func: release 2.0 gates the register clocks (19.6 mW in release 1.2)
[[goal]]
figure = "power_mw"
max = 15.0

# Own chip bench beside the locked one, around the four partitions
[[extra_bench]]
top = "cbg_chip_extra_tb"
files = [
  "rtl/cbg_clock_mux.sv",
  "rtl/cbg_flop.sv",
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
  "rtl/cbg_chip.sv",
  "tb/cbg_tb_pkg.sv",
  "tb/cbg_node_model.sv",
  "tb/cbg_spi_host.sv",
  "tests/bench/cbg_chip_extra_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=long_schedule", "+test=blank_idle", "+test=header_cut", "+test=quarantined_babbler"]
