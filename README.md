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

![Routed chip (release 1.0): pad ring, north band with four SRAMs, mirrored 2x2 partitions](runs/images/release-1.0-small.png)

![Release 1.1: the CR-1 patch (red) and the spare groups (blue) on the 1.0 chip](runs/images/release-1.1-eco.png)

![Release 1.2: spare group spare_01 with the six gates that CR-2 uses (red) and the cells left (blue)](runs/images/release-1.2-eco2-band.png)

The specification is in doc/plan.rst (design, floorplan, clocking) and
doc/interface.rst (ports, registers, protocols). doc/integration.rst is for
board and chip integration, doc/pinout.rst lists every pad (generated from
the final database), doc/results.rst gives the stop, restart and reset
results, doc/design_review.rst holds the plan review, and runs/ records every
run that decided something.

## Status

Release 1.2 (revision 3) is **signed off** (runs/release-1.2.rst). Every
figure in the table below is from that run.

Release 2.0 is in work. It has exactly the function of revision 3, and a
host cannot tell it from release 1.2 by register (CHIP_ID stays 0xCB600003).
It gates register clocks to save power, so both levels are built again from
RTL with new base layers. CR-1 and CR-2 are folded into rtl/, constraints/,
model/ and doc/interface.rst, and the testbench in tb/ is the revision 3
bench. `make signoff` on this commit builds release 2.0. Its targets are a
partition power of at most 15.0 mW and a chip power of at most 82.0 mW on the
workload at the typical corner (goals in signoff/cbg_part.toml and
signoff/cbg_chip.toml).

The first 2.0 builds are development runs, not a release (runs/part-20.rst,
runs/chip-30-31.rst):

| Figure | Release 1.2 | 2.0 development run |
|---|---|---|
| Partition power, workload, typical | 19.633 mW | 5.047 mW (part-20) |
| Partition setup / hold | +0.275 / +0.059 ns | +0.198 / +0.080 ns (part-20) |
| Partition die | 1,062.24 x 661.50 um | 1,037.76 x 646.38 um (part-20) |
| Register bits behind a gate | none | partition 2,299 of 2,737; top 1,475 of 2,208 CLK_CORE flops |
| Clock gates | 1 a partition, 1 at the top | 108 a partition, 94 at the top (synthesis) |
| Spare cells | 299 at the top (1.1 ECO) | 221 at the top (1.9%), 104 a partition (0.9%) |
| Chip die | 2,928.0 x 2,532.6 um (7.415 mm²) | 2,879.04 x 2,506.14 um (7.215 mm², -2.7%, chip-31) |
| CLK_CORE insertion / skew, slow | 4.186 / 0.299 ns | 4.665 / 0.433 ns (chip-31) |
| SCK skew, slow | 0.450 ns | 0.442 ns (chip-31) |

## Releases and how to build them

Each earlier release is rebuilt from its own commit. Check the commit out
into a fresh clone, keep the build folder empty, and run the command below.

| Release | Revision | CHIP_ID | Commit | Record | Command |
|---|---|---|---|---|---|
| 1.0 | 1 | 0xCB600001 | fb15f05 (the run built 987d0d5, which differs only in records) | runs/release-1.0.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |
| 1.1 | 2 | 0xCB600002 | 6b49af9 (recorded at cdac462) | runs/release-1.1.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |
| 1.2 | 3 | 0xCB600003 | 4394723 (recorded at ee6f6bb) | runs/release-1.2.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |

Release 1.1 is CR-1 applied as an ECO to the 1.0 chip, and release 1.2 is
CR-2 applied in metal only to the 1.1 chip, so each of those runs rebuilds
the releases before it. The database of the release 1.0 run was not kept;
the 1.0 chip rebuilt at 4394723 gives release 1.0's recorded sign-off figures
and a base equal to the digest of release 1.2 (runs/base-1.2.json).

## Targets and results

Figures are from the release 1.2 run (runs/release-1.2.rst), built from
commit 4394723: the partition's sign-off run and the 1.2 chip's.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns | partition +0.275 ns; chip func +0.087 ns, standby +1.570 ns, shift +0.799 ns (outputs included) | sign-off runs, release 1.2 |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 ns | partition +0.059 ns at fast; chip at fast func +0.072 ns, standby +0.112 ns, shift +0.072 ns | sign-off runs, release 1.2 |
| MISO in mode func, launched on SCK fall | 20 ns budget | +17.791 ns slow, +23.151 ns fast; core-ready route bounded by 8 ns, met by +7.312 ns | chip sign-off run, release 1.2 |
| Slew, capacitance, fanout and antenna limits | none over | none over at either level | sign-off runs, release 1.2 |
| Routing, LVS and DRC | clean | clean at both levels | sign-off runs, release 1.2 |
| Metal-only change: cells added, removed, moved, resized | 0 | 0, 0, 0, 0; base layers, placement, clock tree and TopVia1 to TopMetal2 unchanged | chip sign-off run (frozen, goals), release 1.2 |
| Metal-only change: nets with changed wires | the stage's count | 16 (6 new, 6 with a new branch, 4 rerouted) | chip sign-off run (goals) and ECO stage report, release 1.2 |
| Metal-only change: GDS layers changed | Metal1 to Metal5, Via1 to Via4 | 14 of 58 layers, all of them metal, via or their fill | check_gds_layers, release 1.2 |
| Base of release 1.2 | equal to its digest | equal in tools, kit, both databases and 58 GDS layers | check-base, release 1.2 |
| Spare cells | about 2% of the top | 299 cells in 23 groups; 6 used, 293 left | ECO stage report, release 1.2 |
| CLK_CORE insertion from OSC_IN | < 6.0 ns | 4.186 ns slow, 1.717 ns fast | check_clocks, release 1.2 |
| CLK_CORE skew chip-wide | < 0.7 ns | 0.299 ns slow, 0.112 ns fast | check_clocks, release 1.2 |
| TxD/TxEN_N valid after OSC_IN | 2 to 12 ns | 3.163 ns (fast) to 9.559 ns (slow) | check_output_window, release 1.2 |
| TxD/TxEN_N spread, late against early | <= 2 ns | 1.561 ns slow, 0.913 ns fast | check_output_window, release 1.2 |
| RxD-to-TxD relay latency in RTL | <= 6.5 cycles | 6 cycles | bench run workload, release 1.2 |
| Frames lost under sustained load | 0 | 0 | bench run workload, release 1.2 |
| Frames lost in other partitions at a restart | 0 | 0 | bench run restart, release 1.2 |
| Core release after wakeup detection | <= 1,100 CLK_WAKE cycles | 1,005 | bench run standby, release 1.2 |
| Die area | <= 7,416,000 um² | 7,415,453 um² (2,928.0 x 2,532.6 um) | chip sign-off run, release 1.2 |
| Partition starting utilization | 56% | 55.8% | check_floorplan_chip, release 1.2 |
| Top channel width | <= 30 um | 29.76 um at most | check_floorplan_chip, release 1.2 |
| Channel track budget per 100 um segment | <= 90% of the tracks | 37 of 37 segments within budget, on the routed wires | check_channels, release 1.2 |
| Static IR drop, partition share | <= 1.0% | 0.040% | partition sign-off run, release 1.2 |
| Static IR drop, chip share and sum | <= 1.8%, < 3% | chip 0.502% at worst; sum 0.439% (VDD) and 0.473% (VSS) | chip sign-off run with the pads as feed points, check_ir_sum, release 1.2 |
| Power, workload at 120 MHz, typical corner | none set | 99.1 mW (each partition 19.6 mW) | sign-off runs, release 1.2 |
| Cells, first synthesis | about 78,000 in total | 51,999 (4 x 10,150 + 11,399) at FAULT_LOG_DEPTH 8 | sign-off runs, release 1.2 |
| Line and branch coverage | >= 90% | chip 96.6% and 96.7%, partition 94.9% and 95.1% | sign-off runs, release 1.2 |
| Mutants caught | >= 85% | partition 26 of 30, chip 26 of 30 | sign-off runs, release 1.2 |

Chip figures from check_clocks and check_output_window come from one flat
session per corner with every level's netlist and extracted parasitics. The
placement and global-route figures of the 1.0 flow (placed WNS, overflow)
and the testbench's run time are in the release 1.0 record.

## RTL freeze

The RTL in rtl/ was frozen at commit e85888f. Since then an RTL change needs
a reason from a report, a review or a failing test, named in its commit. Two
changes have been made. Commit bc70792, for chip-24's setup misses: the relay
merge takes every control of its multiplexer from a register beside it (a
start mask loaded at the slot start, its own copies of the partitions'
active flags, a one-hot source), and the timebase chooses the table entry
to write a cycle ahead. The ports and the relay pipeline are unchanged, and
`make check-relay-equiv` proves the new merge equal to the old one at every
output in every reachable state. Commit ba12303, for chip-25's setup miss at
the guardian: the QUARANTINE write is requested a cycle after the bits
change, from a registered copy, and the bridge holds host requests to that
partition from the change on, as before. CI runs the coverage check from the freeze
on.

## Running

The test command, which CI runs through .ci/run, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the model's tests (`make test-model`), the flow through global
placement and detailed placement of `cbg_part`, the floorplan and scan check,
`signoff run --early` at both levels, the merge's equivalence proof
(`make check-relay-equiv`) and the clock-gating proofs.

`make check-gating-equiv` proves each of the ten units whose registers gain
clock gates equal to its revision 3 version at commit 1f4d9be, at every
output in every reachable state (flow/gating.mk, one SymbiYosys proof per
unit under tests/gating_equiv/, about 12 minutes on four threads).
`make check-gating-faults` applies each patch that inverts an early enable
copy's reset value (tests/cases/gating_*_early_reset.patch) and passes only
when every such proof fails.

The full flow is `make part-views` (partition to its hand-off views: GDS,
LEF, one Liberty per corner, netlist, SPEF, SDC) and `make chip-gds` (chip to
GDS with the partitions' GDS, seal ring and fill). The chip's detailed route
starts only from a global route without overflow, and is followed by an ECO
in two passes (`make chip-eco`), each on an extraction of the database before
it. The first repairs design rules, setup and hold with buffers and sizing
and reroutes what changed. The second sizes cells in place only, so that the
nets it times keep their extracted parasitics, then puts diodes on the nets
over the antenna ratio, reroutes the nets of the router's leftover
violations (moving a cell out from under a supply stripe pair where its pin
is shorted to it), and fills. `make chip-record-images IMAGE_RUN=chip-N` draws a
run's pictures under runs/images. `make chip-congestion` draws the
global-route heat map of the crossing, the centre channels and the band
junction, and `make chip-port-budgets` reports how much of each partition
port's cycle the chip uses. `make chip-views` collects the hand-off views of
both levels in build/handoff/ and lists them with their sizes: the chip's
GDS, die abstract (LEF), netlist, SPEF per corner and one resolved SDC per
mode (func, standby, shift), beside the partition's views from
`make part-views`. `make pinout PINOUT_RUN=chip-N` writes doc/pinout.rst
from the chip's final database.

`make signoff` builds both levels from an empty build folder, as two makes in
turn (Makefile). The first builds the chip to GDS and runs the sign-off
command on it (`make chip-signoff`) beside the partition's sign-off run
(`make signoff-part`). The second writes the hand-off views (`make
chip-views`) and runs the project's own checks: `check-floorplan`,
`check-fourstate`, `check-scan`, `own-checks` (flat timing, clocks, output
window, IR sum, chip floorplan and pinout, signal layers, shift capture,
channels), `reset-slack`, `bench-trace` and `bench-trace-netlist`. The
partition's stages run on PART_CORES threads (8) and the chip's on NUM_CORES,
its detailed route and ECO on CHIP_ROUTE_CORES (8). `SIGNOFF_RECORD=--record`
writes the runs' figures to runs/signoff.csv. The run is outside CI.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, KLayout, Verilator, Icarus Verilog 13, SymbiYosys, Python 3, and the IHP SG13G2
PDK at $PDK_ROOT with the OpenROAD flow platform at $FLOW_HOME.

## Open

- Release 2.0 has not been built by a release run or signed off. Its power
  goals stand in the two sign-off configurations.
- A clean build of commit f158f35 (chip-32) stopped in placement on the
  detailed placement check (DPL-0033), likely the new lockup delay cell.
- Chip-31, the first routed 2.0 chip, misses hold in mode shift by 29 ps at
  the fast corner on a lockup latch's path into the wake chain, and SCAN_CLK
  port skew (1.592 ns against 1.2 ns at ``u_wake.settle_count[6]``). The
  flow repairs mode func only. Its clock net over the fanout limit is split
  by the CTS stage since commit 179f74b, which has not run through a whole
  chip build yet.
- The mutant bars hold only with the project's own bench beside the locked
  one (tests/bench/, `[[extra_bench]]`, 27 of 30 at both levels). Sign-off
  with `--release` leaves an extra bench out, and the locked bench alone
  catches 24 (partition) and 25 (chip) of 30, since the gated RTL moved the
  draw.
- `make bench-trace` was not run on revision 2 (release 1.1). It was run on
  revisions 1 and 3. Bench-trace, reset slack, four-state, flat timing, IR sum
  and shift capture were not run on a 2.0 chip yet.
- The points left open by release 1.2's metal-only stage (its hold report and
  one router entry) are in runs/release-1.2.rst. They concern the 1.2
  database only.
- Capture in test mode is not timed (no constraint mode for it), and the
  other limits that the chip's user must know are in doc/integration.rst
  (Known limits).
