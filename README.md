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

![Routed chip (run chip-22): pad ring, north band with four SRAMs, mirrored 2x2 partitions](runs/images/chip-small.png)

The specification is in doc/plan.rst (design, floorplan, clocking) and
doc/interface.rst (ports, registers, protocols). doc/integration.rst is for
board and chip integration, doc/design_review.rst holds the plan review, and
runs/ records every run that decided something.

## Status

The design is **not signed off**. Both levels are built by make from RTL to
GDS. The partition's full sign-off run is OPEN, with only the mutant bar
unmet (run part-10). The chip is routed and streamed with its partitions, seal
ring and density fill, and its full sign-off run fails on timing, electrical
and other checks listed in signoff/pending (run chip-22): nets between the
crossing group and the band were left unrepaired after an overflowing global
route, and the routed clock nets to the south partitions arrive late. The RTL
is frozen (see below).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns | partition +0.335 ns; chip -19.453 ns, 420 endpoints | sign-off runs part-10, chip-22 |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 ns | partition +0.082 ns at fast; chip -0.399 ns at slow, -0.345 ns at fast | sign-off runs part-10, chip-22 |
| Placed WNS at the slow corner | >= -0.42 ns | partition +0.383 ns (TNS 0), chip +0.095 ns (TNS 0) | `make ci` at commit eedb99c, run chip-22 |
| CLK_CORE insertion from OSC_IN | < 6.0 ns | 7.362 ns at the merge registers, which have 1.2 ns of useful skew; 6.609 ns at the partition registers; not met | check_clocks on chip-22 |
| CLK_CORE skew chip-wide | < 0.7 ns | 2.891 ns slow, 1.407 ns fast; not met | check_clocks on chip-22 |
| SCK insertion and skew | < 3.5 ns, < 0.5 ns | 1.963 ns, 0.392 ns | check_clocks on chip-22 |
| CLK_WAKE insertion and skew | < 3.5 ns, < 0.5 ns | 2.324 ns, 0.176 ns | check_clocks on chip-22 |
| TxD/TxEN_N valid after OSC_IN | 2 to 12 ns | TxD[12] settles at 12.274 ns (slow); not met | check_output_window on chip-22 |
| TxD/TxEN_N spread, late against early | <= 2 ns | 3.713 ns slow, 2.292 ns fast; not met | check_output_window on chip-22 |
| RxD-to-TxD relay latency in RTL | <= 6.5 cycles | 6 cycles | bench run workload |
| Frames lost under sustained load | 0 | 0 | bench run workload |
| Frames lost in other partitions at a restart | 0 | 0 | bench run restart |
| Core release after wakeup detection | <= 1,100 CLK_WAKE cycles | 1,005 | bench run standby |
| Partition starting utilization | 56% | 55.8% | check_floorplan_chip |
| Top channel width | <= 30 um | 29.76 um at most | check_floorplan_chip |
| Static IR drop, partition share | <= 1.0% | 0.044% | sign-off run part-10 |
| Static IR drop, chip share and sum | <= 1.8%, < 3% | chip 0.70%; sum 0.40% (VDD) and 0.40% (VSS) | `signoff run --only power,ir` on chip-22 with the pads as feed points, check_ir_sum |
| Cells, first synthesis | about 78,000 in total | 51,955 (4 x 10,152 + 11,347) at FAULT_LOG_DEPTH 8 | runs/synth-depth.rst |
| Line and branch coverage | >= 90% | chip 95.2% and 94.5%, partition 93.0% and 92.4% | `signoff run --only coverage` at commit 4ccfed3 |
| Mutants caught | >= 85% | partition 17 of 30, chip 19 of 30; not met | sign-off runs part-10, chip-22 |
| Testbench run time, all runs | < 40 s | 50 s (partition) and 55 s (chip) while other runs loaded the machine; not met there | sign-off runs part-10, chip-22 |

Chip figures from check_clocks and check_output_window come from one flat
session per corner with every level's netlist and extracted parasitics. The
chip's die is 2,928.0 x 2,532.6 um and its core utilization 85.5%.

## RTL freeze

The RTL in rtl/ is frozen as it stands; its last change is commit e85888f,
and every run in runs/ from part-10 and chip-17 on was made from it. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. CI runs the coverage check from the freeze on.
The first candidate is the relay merge: its owner selection takes about 7 ns
after `rly_ok` leaves a partition, which only the merge registers' useful
skew makes fit (run chip-20).

## Running

The test command, which CI runs through .ci/run, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the flow through global placement and detailed placement of
`cbg_part`, the floorplan and scan check, and `signoff run --early` at both
levels.

The full flow is `make part-views` (partition to its hand-off views: GDS,
LEF, one Liberty per corner, netlist, SPEF, SDC) and `make chip-gds` (chip to
GDS with the partitions' GDS, seal ring and fill). `make signoff` rebuilds
both levels, runs the sign-off command at each and then the project's own
checks: `check-floorplan`, `check-fourstate`, `check-scan` (flow/checks.mk)
and `own-checks` (flat timing, clock insertion and skew, the TxD/TxEN_N
window, the summed IR drop and the chip floorplan, flow/timing_checks.mk).
It takes hours and runs outside CI.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, KLayout, Verilator, Icarus Verilog 13, Python 3, and the IHP SG13G2
PDK at $PDK_ROOT with the OpenROAD flow platform at $FLOW_HOME.

## Open

- The chip's sign-off run (chip-22) fails on setup, hold, recovery,
  electrical limits, antennas, supply shorts to the pad ring's rings and
  pad connections on TopMetal2; every item is listed in signoff/pending with
  its figure, and runs/chip-17-22.rst gives the causes and the next changes.
- The chip's CLK_CORE insertion and skew, the TxD/TxEN_N window and spread,
  and the flat timing across the levels miss their targets (own checks on
  chip-22).
- The mutant bars are not met at either level (signoff/pending).
