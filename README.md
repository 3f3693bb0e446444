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

![Routed chip (run chip-24): pad ring, north band with four SRAMs, mirrored 2x2 partitions](runs/images/chip-24-small.png)

The specification is in doc/plan.rst (design, floorplan, clocking) and
doc/interface.rst (ports, registers, protocols). doc/integration.rst is for
board and chip integration, doc/design_review.rst holds the plan review, and
runs/ records every run that decided something.

## Status

The design is **not signed off**. Both levels are built by make from RTL to
GDS. The partition's whole sign-off run passes (run part-11). The chip is
routed and streamed with its partitions, seal ring and density fill, and its
whole sign-off run (chip-24) fails on the items listed in signoff/pending:
5 setup endpoints on the relay merge, one shift-mode output, slew and
capacitance on 14 pins, antennas, and the detailed router's leftover
violations at the crossing, which also show as shorts in LVS and as spacing
errors in DRC. Clock insertion and skew meet their targets except SCK skew
(0.530 ns against 0.5 ns). The RTL is frozen (see below).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns | partition +0.335 ns; chip -0.797 ns (func, 5 endpoints), -0.048 ns (one shift output); not met at the chip | sign-off runs part-11, chip-24 |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 ns | partition +0.082 ns at fast; chip func +0.241 ns slow, +0.036 ns fast; shift +0.241 ns slow, +0.036 ns fast | sign-off runs part-11, chip-24 |
| Placed WNS at the slow corner | >= -0.42 ns | partition +0.383 ns (TNS 0), chip +0.174 ns (TNS 0) | `make ci` at commit eedb99c, run chip-24 |
| CLK_CORE insertion from OSC_IN | < 6.0 ns | 4.556 ns slow, 1.881 ns fast | check_clocks on chip-24 |
| CLK_CORE skew chip-wide | < 0.7 ns | 0.542 ns slow, 0.290 ns fast | check_clocks on chip-24 |
| SCK insertion and skew | < 3.5 ns, < 0.5 ns | 2.300 ns, 0.530 ns; skew not met | check_clocks on chip-24 |
| CLK_WAKE insertion and skew | < 3.5 ns, < 0.5 ns | 2.308 ns, 0.268 ns | check_clocks on chip-24 |
| TxD/TxEN_N valid after OSC_IN | 2 to 12 ns | 3.145 ns (fast) to 9.958 ns (slow) | check_output_window on chip-24 |
| TxD/TxEN_N spread, late against early | <= 2 ns | 1.908 ns slow, 1.091 ns fast | check_output_window on chip-24 |
| RxD-to-TxD relay latency in RTL | <= 6.5 cycles | 6 cycles | bench run workload |
| Frames lost under sustained load | 0 | 0 | bench run workload |
| Frames lost in other partitions at a restart | 0 | 0 | bench run restart |
| Core release after wakeup detection | <= 1,100 CLK_WAKE cycles | 1,005 | bench run standby |
| Partition starting utilization | 56% | 55.8% | check_floorplan_chip |
| Top channel width | <= 30 um | 29.76 um at most | check_floorplan_chip on chip-24 |
| Static IR drop, partition share | <= 1.0% | 0.043% | sign-off run part-11 |
| Static IR drop, chip share and sum | <= 1.8%, < 3% | chip 0.50%; sum 0.45% (VDD) and 0.48% (VSS) | sign-off run chip-24 with the pads as feed points, check_ir_sum |
| Cells, first synthesis | about 78,000 in total | 51,955 (4 x 10,152 + 11,347) at FAULT_LOG_DEPTH 8 | runs/synth-depth.rst |
| Line and branch coverage | >= 90% | chip 96.6% and 96.5%, partition 94.9% and 95.1% | sign-off runs part-11, chip-24 |
| Mutants caught | >= 85% | partition 26 of 30, chip 26 of 30 | sign-off runs part-11, chip-24 |
| Testbench run time, all runs | < 40 s | 41.5 s of CPU time for the nine runs one at a time; not met | bench of commit 1dfa347, run chip-24 |

Chip figures from check_clocks and check_output_window come from one flat
session per corner with every level's netlist and extracted parasitics. The
chip's die is 2,928.0 x 2,532.6 um and its core utilization 86% (run chip-24).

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
GDS with the partitions' GDS, seal ring and fill). The chip's route is
followed by an extraction and an ECO stage on the routed database
(`make chip-eco`), which reports the extracted timing, repairs it only with
`CHIP_ECO_REPAIR=1`, and fills. `make chip-views` collects the hand-off views
of both levels in build/handoff/: the chip's GDS, die abstract (LEF), netlist,
SPEF per corner and one resolved SDC per mode (func, standby, shift), beside
the partition's views from `make part-views`. `make pinout PINOUT_RUN=chip-24`
writes doc/pinout.rst from the chip's final database. `make signoff` rebuilds
both levels, runs the sign-off command at each, writes the hand-off views and
then runs the project's own checks:
`check-floorplan`, `check-fourstate`, `check-scan` (flow/checks.mk) and
`own-checks` (flat timing, clock insertion and skew, the TxD/TxEN_N window,
the summed IR drop, the chip floorplan and pinout, the chip's signal wiring layers and
the shift-mode capture proof behind the shift constraints' hold exception,
flow/timing_checks.mk). The signal-layer check stands in for the sign-off
routing check's top_layer item, which counts the kit's pad pins (see Open).
It takes hours and runs outside CI.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, KLayout, Verilator, Icarus Verilog 13, Python 3, and the IHP SG13G2
PDK at $PDK_ROOT with the OpenROAD flow platform at $FLOW_HOME.

## Open

- The chip's sign-off run (chip-24) fails on the items listed in
  signoff/pending, each with its figure and cause. The largest is routing at
  the crossing: 248 router violations and 110 shorts within 40 um of
  `u_part0`'s corner, which also give the LVS shorts and DRC spacing errors
  there. Some are spacing to the via stacks of the centre channel's VDD
  stripe, which runs through the crossing.
- Setup misses by 0.797 ns on the relay merge (the RTL candidate named under
  RTL freeze) and by up to 0.397 ns on four timebase registers. The ECO stage
  can repair them on the extracted routes (`CHIP_ECO_REPAIR=1`), but its
  incremental global route detoured the repaired nets through the crowded
  crossing in chip-24, so it is off (runs/chip-24.rst).
- 75 antenna nets, 11 slew and 3 capacitance pins, one shift-mode output
  0.048 ns late, and SCK skew 0.030 ns over its 0.5 ns target.
- The routing check counts the kit's pad pins on TopMetal2 as signal nets
  above TopMetal1 (tried again on chip-24, same count); that row is marked
  'tool:' in signoff/pending, and `make check-signal-layers` checks the chip's
  own signal wiring instead.
- The nine bench runs take 41.5 s of CPU time together, over the 40 s target.
