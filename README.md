# Ilvaite-CBG

Ilvaite-CBG is a 16-branch FlexRay active star coupler with a central bus
guardian in IHP SG13G2 at 120 MHz. Four identical hardened partitions
(`cbg_part`) receive, decode and check four branches each. The chip top
(`cbg_chip`) keeps the slot and cycle timebase with fault-tolerant midpoint
correction, holds the schedule, relays only the slot owner's stream to the
other fifteen branches, quarantines babbling and masquerading branches on
original faults only, and gives a host SPI access to registers, the schedule
and captured frames. The chip can be put into standby and is woken by a
wakeup pattern on any branch or by a host transfer.

![Routed chip (run chip-25): pad ring, north band with four SRAMs, mirrored 2x2 partitions](runs/images/chip-25-small.png)

The specification is in doc/plan.rst (design, floorplan, clocking) and
doc/interface.rst (ports, registers, protocols). doc/integration.rst is for
board and chip integration, doc/pinout.rst lists every pad (generated from
the final database), doc/results.rst gives the stop, restart and reset
results, doc/design_review.rst holds the plan review, and runs/ records every
run that decided something.

## Status

The design is **not signed off**. Both levels are built by make from RTL to
GDS. The partition's whole sign-off run passes (run part-12). The chip is
routed and streamed with its partitions, seal ring and density fill, and its
whole sign-off run (chip-25) fails on the items listed in signoff/pending:
3 setup endpoints at the guardian (-0.342 ns), 2 slew pins at the schedule
SRAMs' inputs, 21 antenna nets, 3 clock pins at 203 ps against 150 ps, and
one short to VSS beside the west end band SRAM, which also shows in LVS. DRC
passes. The crossing of the centre channels, where chip-24 kept 248 router
violations, is clear, and the global route has no overflow before the
detailed route. Of the project's own checks, CLK_CORE skew (0.926 ns against
0.7 ns), flat timing (the same 3 endpoints) and one channel segment's track
budget miss.

## Targets and results

Figures are from runs part-12 and chip-25, built from the commits named in
runs/part-12.rst and runs/chip-25.rst.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns | partition +0.387 ns; chip func -0.342 ns (3 endpoints), standby +2.900 ns, shift +2.429 ns (outputs +0.811 ns); not met at the chip | sign-off runs part-12, chip-25 |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 ns | partition +0.056 ns at fast; chip at fast func +0.049 ns, standby +0.118 ns, shift +0.028 ns | sign-off runs part-12, chip-25 |
| Placed WNS at the slow corner | >= -0.42 ns | partition +0.354 ns, chip -0.043 ns (ideal clocks) | placement logs of part-12, chip-25 |
| Global-route overflow before the detailed route | 0 | 0 (chip-24: 1,868) | global-route log of chip-25 |
| CLK_CORE insertion from OSC_IN | < 6.0 ns | 4.645 ns slow, 1.953 ns fast | check_clocks on chip-25 |
| CLK_CORE skew chip-wide | < 0.7 ns | 0.926 ns slow, 0.462 ns fast; not met | check_clocks on chip-25 |
| SCK insertion and skew | < 3.5 ns, < 0.5 ns | 2.014 ns, 0.396 ns | check_clocks on chip-25 |
| CLK_WAKE insertion and skew | < 3.5 ns, < 0.5 ns | 2.228 ns, 0.193 ns | check_clocks on chip-25 |
| TxD/TxEN_N valid after OSC_IN | 2 to 12 ns | 3.061 ns (fast) to 9.386 ns (slow) | check_output_window on chip-25 |
| TxD/TxEN_N spread, late against early | <= 2 ns | 1.564 ns slow, 0.896 ns fast | check_output_window on chip-25 |
| RxD-to-TxD relay latency in RTL | <= 6.5 cycles | 6 cycles | bench run workload, chip-25 |
| Frames lost under sustained load | 0 | 0 | bench run workload, chip-25 |
| Frames lost in other partitions at a restart | 0 | 0 | bench run restart, chip-25 |
| Core release after wakeup detection | <= 1,100 CLK_WAKE cycles | 1,005 | bench run standby, chip-25 |
| Die area | <= 7,416,000 um² | 7,415,500 um² (2,928.0 x 2,532.6 um) | sign-off run chip-25 |
| Partition starting utilization | 56% | 55.8% | check_floorplan_chip on chip-25 |
| Top channel width | <= 30 um | 29.76 um at most | check_floorplan_chip on chip-25 |
| Static IR drop, partition share | <= 1.0% | 0.041% | sign-off run part-12 |
| Static IR drop, chip share and sum | <= 1.8%, < 3% | chip 0.444% (VDD), 0.526% (VSS); sum 0.446% and 0.481% | sign-off run chip-25 with the pads as feed points, check_ir_sum |
| Cells, first synthesis | about 78,000 in total | 52,043 (4 x 10,152 + 11,435) at FAULT_LOG_DEPTH 8 | synthesis of part-12 and chip-25 |
| Line and branch coverage | >= 90% | chip 96.6% and 96.5%, partition 94.9% and 95.1% | sign-off runs part-12, chip-25 |
| Mutants caught | >= 85% | partition 26 of 30, chip 26 of 30 | sign-off runs part-12, chip-25 |
| Testbench run time, all runs | < 40 s | 27.6 s of CPU time for the nine runs one at a time (median of seven rounds), plus 0.6 s for the new early run; the chip sign-off run reported 40 s for the ten | bench of commit 86549dd, run chip-25 |

Chip figures from check_clocks and check_output_window come from one flat
session per corner with every level's netlist and extracted parasitics. The
chip's core utilization is 86% (run chip-25).

## RTL freeze

The RTL in rtl/ was frozen at commit e85888f. Since then an RTL change needs
a reason from a report, a review or a failing test, named in its commit. The
one change so far is commit bc70792, for chip-24's setup misses: the relay
merge takes every control of its multiplexer from a register beside it (a
start mask loaded at the slot start, its own copies of the partitions'
active flags, a one-hot source), and the timebase chooses the table entry
to write a cycle ahead. The ports and the relay pipeline are unchanged, and
`make check-relay-equiv` proves the new merge equal to the old one at every
output in every reachable state. CI runs the coverage check from the freeze
on.

## Running

The test command, which CI runs through .ci/run, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the flow through global placement and detailed placement of
`cbg_part`, the floorplan and scan check, `signoff run --early` at both
levels and the merge's equivalence proof (`make check-relay-equiv`).

The full flow is `make part-views` (partition to its hand-off views: GDS,
LEF, one Liberty per corner, netlist, SPEF, SDC) and `make chip-gds` (chip to
GDS with the partitions' GDS, seal ring and fill). The chip's route is
followed by an extraction and an ECO stage on the routed database
(`make chip-eco`), which repairs timing and electrical misses on the
extracted wires, reroutes what changed and the nets of the router's
leftover violations, and fills. The detailed route starts only from a global
route without overflow. `make chip-congestion` draws the global-route heat
map of the crossing, the centre channels and the band junction, and
`make chip-port-budgets` reports how much of each partition port's cycle the
chip uses. `make chip-views` collects the hand-off views
of both levels in build/handoff/: the chip's GDS, die abstract (LEF), netlist,
SPEF per corner and one resolved SDC per mode (func, standby, shift), beside
the partition's views from `make part-views`. `make pinout PINOUT_RUN=chip-25`
writes doc/pinout.rst from the chip's final database. `make signoff` rebuilds
both levels, runs the sign-off command at each, writes the hand-off views and
then runs the project's own checks:
`check-floorplan`, `check-fourstate`, `check-scan` (flow/checks.mk) and
`own-checks` (flat timing, clock insertion and skew, the TxD/TxEN_N window,
the summed IR drop, the chip floorplan and pinout, the chip's signal wiring
layers, the shift-mode capture proof behind the shift constraints' hold
exception, and the centre channels' pin and track budgets,
flow/timing_checks.mk). It takes hours and runs outside CI. `make
reset-slack`, `make bench-trace` and `make bench-trace-netlist`
(flow/results.mk) make the figures of doc/results.rst.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, KLayout, Verilator, Icarus Verilog 13, SymbiYosys, Python 3, and the IHP SG13G2
PDK at $PDK_ROOT with the OpenROAD flow platform at $FLOW_HOME.

## Open

- The chip's sign-off run (chip-25) fails on the items in signoff/pending,
  each with its figure and cause: setup at `u_guardian.pending` behind the
  concentrator's dispatch registers, which stayed out of the concentrator's
  placement group; two SRAM-input slew pins; 21 antenna nets; three clock
  pins on a long leaf; and one short to VSS beside the band's TopMetal1
  stripe pair at the west end SRAM (runs/chip-25.rst names the next fix for
  each).
- CLK_CORE skew is 0.926 ns: the merge registers beside the crossing are
  clocked 0.9 ns after the band SRAMs.
- The partition's relay outputs (`rly_ok`, `rly_stream`) need 7.0 ns of the
  cycle at the chip against their 4.0 ns budget; the flat path meets setup,
  and the budget is raised with the partition's next run (design plan,
  Partition port budgets).
- One 100 um segment of the horizontal channel beside the crossing carries
  105 nets against a budget of 90 (`make check-channels`).
- The hand-off views (`make chip-views`) were tested whole on a copy of
  chip-24's database. On chip-25 only the final extraction and the netlist
  step were run, by hand into a scratch folder, and passed; make would have
  rebuilt the ECO, whose script changed after the run.
