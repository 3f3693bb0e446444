# Ilvaite-CBG chip, release 1.2: change request CR-2 as a metal-only ECO on the release 1.1 database
include = "signoff/cbg_chip_eco2.limits.toml"
design = "$eco_source/design.json"

# The copy that make writes (make eco2-source): the released sources with CR-1's patches (eco/) and then CR-2's
# (eco/cr2/). make bench-eco2-released sets it to a copy that holds the CR-2 bench beside the revision 2 RTL.
[vars]
eco_source = "build/eco2"

# Equivalence is proved against the synthesis of the CR-2 patched RTL.
[files]
synth = "build/cbg_chip_eco2/1_synth.v"
odb = "build/cbg_chip_eco2/6_final.odb"
gds = "build/cbg_chip_eco2/6_final.gds"

# Frozen base: the release 1.1 database
# A metal-only change: every cell, filler, diode, tie cell and spare keeps its master and place (base_layers,
# placement), and the clock tree, ports, pins and outline are unchanged. The ECO routes its new branches on Metal1 to
# Metal5 with Via1 to Via4, so those layers are left out of `layers`; TopVia1, TopMetal1, TopVia2 and TopMetal2 carry
# the power grid and must not change.
[frozen]
start = "build/cbg_chip_eco/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Goals of the ECO stage: no cell added, removed, moved or resized, and no net rerouted but those that the stage
# reports as changed (build/cbg_chip_eco2/reports/eco2_summary.json, nets_rerouted).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The stage's own count of nets whose wires changed (build/cbg_chip_eco2/reports/eco2_summary.json): 6 new nets,
# 6 tapped nets with a new branch, the release clear that moved to the new OR, the CHIP_ID bit 0 net that lost its
# load, and the group's two tie nets
[[goal]]
figure = "nets_rerouted"
max = 16

# Supply feed points
# The chip has no supply ports: the core supply enters at its eight supply pads, so each rail is fed on the strap
# that leaves each pad's core-side pin (flow/chip/pdn.tcl), one point a pad.
[power]
sources.VDD = [["TopMetal2", 314.19, 1319.0], ["TopMetal2", 1321.0, 2218.11], ["TopMetal2", 2613.81, 1319.0], ["TopMetal2", 1464.0, 314.19]]
sources.VSS = [["TopMetal2", 329.44, 1205.19], ["TopMetal1", 1526.67, 2202.86], ["TopMetal2", 2598.56, 1205.19], ["TopMetal1", 1375.38, 329.44]]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["$eco_source/constraints/cbg_chip.sdc"]
vars = { CHIP_MODE = "func" }

[[mode]]
name = "standby"
sdc = ["$eco_source/constraints/cbg_chip.sdc"]
vars = { CHIP_MODE = "standby" }

[[mode]]
name = "shift"
sdc = ["$eco_source/constraints/cbg_chip.sdc"]
vars = { CHIP_MODE = "shift" }

# Corners with the pads' Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Chain outputs in shift mode
# The tester strobes them 30 ns after each SCAN_CLK rise at the pin, so they must be valid 10 ns before the next rise.
[[timing.port]]
name = ["TxD[0]", "TxD[4]", "TxD[8]", "TxD[12]", "MISO", "OSC_EN"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

# Always-on chain end in shift mode
[[timing.offset]]
name = ["u_wake.settle_count[7]$_DFF_PN0_"]
reason = "SCAN_CLK reaches the always-on chain through the CLK_WAKE tree, about 2 ns shorter than the core tree, and its last register drives OSC_EN, which the tester strobes against the SCAN_CLK pin with 28.8 ns of the 40 ns cycle for the path"

# Hardened partition, with the views that its own flow writes from the routed database
[[macro]]
name = "cbg_part"
lef = "build/cbg_part/cbg_part.lef"
gds = "build/cbg_part/final.gds"
lib = { slow = "build/cbg_part/cbg_part_slow.lib", typical = "build/cbg_part/cbg_part_typ.lib", fast = "build/cbg_part/cbg_part_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SPI in standby
# The host frame that wakes the chip runs on SCK, so the SPI pins keep the functional budgets.
[[timing.port]]
name = "MOSI"
modes = ["standby"]
input_ns = [5.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "CS_N"
modes = ["standby"]
input_ns = [5.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "MISO"
modes = ["standby"]
output_ns = [0.0, 20.0]
load_ff = 10000

# Output pads into the 10 pF board load
[[timing.macro_pin]]
name = [
  "u_pads.u_pad_txd_0/pad",
  "u_pads.u_pad_txd_1/pad",
  "u_pads.u_pad_txd_2/pad",
  "u_pads.u_pad_txd_3/pad",
  "u_pads.u_pad_txd_4/pad",
  "u_pads.u_pad_txd_5/pad",
  "u_pads.u_pad_txd_6/pad",
  "u_pads.u_pad_txd_7/pad",
  "u_pads.u_pad_txd_8/pad",
  "u_pads.u_pad_txd_9/pad",
  "u_pads.u_pad_txd_10/pad",
  "u_pads.u_pad_txd_11/pad",
  "u_pads.u_pad_txd_12/pad",
  "u_pads.u_pad_txd_13/pad",
  "u_pads.u_pad_txd_14/pad",
  "u_pads.u_pad_txd_15/pad",
  "u_pads.u_pad_txen_n_0/pad",
  "u_pads.u_pad_txen_n_1/pad",
  "u_pads.u_pad_txen_n_2/pad",
  "u_pads.u_pad_txen_n_3/pad",
  "u_pads.u_pad_txen_n_4/pad",
  "u_pads.u_pad_txen_n_5/pad",
  "u_pads.u_pad_txen_n_6/pad",
  "u_pads.u_pad_txen_n_7/pad",
  "u_pads.u_pad_txen_n_8/pad",
  "u_pads.u_pad_txen_n_9/pad",
  "u_pads.u_pad_txen_n_10/pad",
  "u_pads.u_pad_txen_n_11/pad",
  "u_pads.u_pad_txen_n_12/pad",
  "u_pads.u_pad_txen_n_13/pad",
  "u_pads.u_pad_txen_n_14/pad",
  "u_pads.u_pad_txen_n_15/pad",
  "u_pads.u_pad_miso/pad",
  "u_pads.u_pad_osc_en/pad",
]
reason = "the kit's output pad Liberty limits its outside pin to 2.6 pF at the slow corner and 9.7 pF at the fast one, below the 10 pF board load, while its delay tables are characterised to 30 pF (design review, finding 9)"

# Lockup latch between the SCK and CLK_WAKE parts of the always-on chain
[[allow]]
what = "latch"
names = ["scan_lockup_always_on_clk_wake"]
reason = "the scan flow puts a lockup latch where the always-on chain passes from the SCK tree to the CLK_WAKE tree"

# Scan chains of the top
# The flow swaps the top's registers for scan twins and stitches its two chains by location. Their data use the
# functional pads MOSI, MISO, CS_N and OSC_EN, which select the chains only in test mode, so the comparison holds
# the scan enable and the test mode low and compares every port.
[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
ports = []
stage = "layout"
reason = "registers are swapped for scan twins before the power grid and stitched by location after global placement"

# Asynchronous inputs
# The partitions synchronize their own RxD behind their rxd pins, and their own runs check that crossing.
[[crossing]]
scheme = "other"
from = ["RxD"]
to = ["u_part*.rxd", "u_part*.scan_in"]
modes = ["func", "standby"]
reason = "each partition synchronizes its branches' RxD in its receive front end, which the partition's own crossing check covers; the scan_in pins only shift in test mode"

[[crossing]]
scheme = "synchroniser"
from = ["RxD"]
modes = ["func", "standby"]
reason = "branch receive data from the bus drivers, synchronized per branch in the partition and in the wake domain"

[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func", "standby"]
reason = "chip reset pin, asserted asynchronously and released through each domain's reset synchronizer"

# Host wake
[[crossing]]
scheme = "synchroniser"
from = ["frame_toggle"]
modes = ["func", "standby"]
reason = "the SPI unit flips frame_toggle at the first SCK rise of every frame, and the wake domain synchronizes it in u_wake.u_frame_sync to detect a host frame after a standby request"

# Host status bit on MISO
[[crossing]]
scheme = "other"
from = ["core_ready"]
to = ["MISO"]
reason = "bit 7 of the SPI status byte drives MISO from the core's ready register before the first SCK fall; that register changes only when the core enters or leaves reset, and a host that polls across such a change reads either value, which the status protocol allows"

# Handshakes between the core, SPI and wake domains
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "core_quiet", "gate_open", "spi_ack", "spi_request", "standby_request", "u_spi.g_part_open[*].u_part_open_sync.d"]
reason = "single-bit handshake and status signals between the core, SPI and wake domains, each into a two-stage synchronizer wrapper"

[[crossing]]
scheme = "reset"
from = ["core_run"]
reason = "the wake sequencer's run request asserts the core reset and is released through the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["spi_ack_refused", "spi_ack_refused_late", "spi_ack_refused_stopped", "spi_ack_data"]
reason = "the bridge holds its answer and refusal flags from before it toggles spi_ack until the next request, and the SPI unit loads them when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["spi_request_write", "spi_request_data", "spi_request_address"]
reason = "the SPI unit holds the request fields from before it toggles spi_request until the acknowledge, and the bridge loads them when the synchronized request arrives"

# Scan shift
[[crossing]]
scheme = "other"
from = ["RxD", "MOSI", "CS_N"]
modes = ["shift"]
reason = "scan data from the tester in shift mode, where data shifts through plain muxes; RST_N is held at 1 by case analysis there"

# Coverage exclusions
# up-bus dispatch of an unknown type
[[coverage.exclude]]
module = "cbg_relay"
text = ["default: begin"]
reason = "a message reaches its last beat only while receiving is set, and receiving is set in the same assignment as the header only for the READ_RESP, FAULT and SYNC types, so the dispatch case never sees another type"

# host write to a partition QUARANTINE register
[[coverage.exclude]]
module = "cbg_spi_bridge"
text = ["is_partition && access_write && is_quarantine"]
reason = "the SPI unit never issues such a write (write_forbidden decodes the same address bits), and the bridge takes requests from the SPI unit alone, so this refusal is never reached; the host sees the refusal that the SPI unit makes"

# stopped partition after the decode
[[coverage.exclude]]
module = "cbg_spi_bridge"
text = ["!host_started && !part_open[access_part]", "else if (!part_active[access_part])"]
reason = "part_active and part_open fall only after a CONTROL write that this bridge itself performs, and both have settled at least four CLK_CORE cycles before the bridge can decode its next access, so a partition access that passed BRIDGE_DECODE never meets a stopped partition in BRIDGE_SEND or BRIDGE_RESPONSE"
