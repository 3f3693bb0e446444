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

Release 1.2 (revision 3) is **signed off**. It is change request CR-2
(STATUS[14] write one to clear, CHIP_ID 0xCB600003), made in the metal and
via layers of the release 1.1 chip with six spare gates and no cell added,
removed, moved or resized. One `make NUM_CORES=6 SIGNOFF_RECORD=--record
signoff` in a fresh clone of commit 4394723, with an empty build folder and
the lock reachable from the start, rebuilt releases 1.0 and 1.1, found the
1.1 base equal to its committed digest (runs/base-1.2.json), applied CR-2,
and gave SIGNOFF PASS for the partition (`cbg_part`, 28 checks) and for the
1.2 chip (`cbg_chip_eco2`, 31 checks, `frozen` with the base layers among
them), with nothing pending and every own check passing on the 1.2 chip. It
took 2 hours 16 minutes. The run is recorded in runs/release-1.2.rst, and
every figure below is that run's. An earlier candidate (commit 9270244)
failed sign-off's routing check and is recorded there too.

Releases 1.1 (revision 2) and 1.0 (revision 1) stand signed off by their own
runs (runs/release-1.1.rst, runs/release-1.0.rst).

## Revisions and how to build them

- A build of this commit gives revision 3. `make signoff` rebuilds the
  release 1.0 chip (build/cbg_chip/6_final.odb, revision 1, CHIP_ID
  0xCB600001), applies CR-1 to it (build/cbg_chip_eco/6_final.odb, revision
  2), checks that this 1.1 base equals its committed digest
  (runs/base-1.2.json, `make check-base`), and applies CR-2 in metal only
  (build/cbg_chip_eco2/6_final.odb, revision 3, CHIP_ID 0xCB600003). The CR-1
  patches in eco/ and the CR-2 patches in eco/cr2/ are applied to copies in
  build/eco and build/eco2; rtl/, constraints/, the 1.0 flow and the 1.1 ECO
  stay as released. `make chip-views` writes revision 3's hand-off views.
- Release 1.1 (revision 2): from this commit, `make eco-gds eco-signoff`
  rebuilds and signs off the 1.1 chip, whose base the digest fixes, and
  `make HANDOFF_BUILD=build/cbg_chip_eco
  HANDOFF_SDC=build/eco/constraints/cbg_chip.sdc chip-views` writes its
  views. Its own release run is that of commit 6b49af9
  (runs/release-1.1.rst): check it out and run
  `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` in an empty build
  folder.
- Release 1.0 (revision 1): check out commit fb15f05 (its record) and run
  `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` in an empty build
  folder. From this commit, `make chip-gds chip-signoff` rebuilds and signs
  off the same 1.0 database, and `make HANDOFF_BUILD=build/cbg_chip
  HANDOFF_SDC=constraints/cbg_chip.sdc chip-views` writes its views. The
  database of the release 1.0 run was not kept, so no digest of it exists.
  The 1.0 chip rebuilt here gives release 1.0's recorded sign-off figures
  (cell area, wire length, die), and the two records' antenna counts differ
  only in what they count (runs/release-1.1.rst, Stages).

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
levels and for both ECO configurations (`make bench-eco` on the CR-1 copy in
build/eco, `make bench-eco2` on the CR-2 copy in build/eco2), the CR-1
bench's `qevent` run on the revision 1 RTL, which must fail there
(`make bench-eco-released`), the CR-2 bench on the revision 2 RTL, where
exactly its `qevent` and `qevent_w1c` runs must fail
(`make bench-eco2-released`), the model's tests of all three revisions
(`make test-model test-model-eco2`), the flow through global placement and
detailed placement of `cbg_part`, the floorplan and scan check,
`signoff run --early` at both levels and the merge's equivalence proof
(`make check-relay-equiv`).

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

`make signoff` makes release 1.2 from an empty build folder, as three makes
in turn (Makefile). The first rebuilds release 1.0 to the chip's GDS
(`make chip-gds`) beside the partition's sign-off run (`make signoff-part`).
The second applies CR-1 (`make eco`, flow/eco.mk) and streams the 1.1 chip,
writes the digest of this base and stops unless it equals runs/base-1.2.json
(flow/base.mk), applies CR-2 in metal (`make eco2`, flow/eco2_layout.mk),
streams the 1.2 chip and runs the sign-off command on it (`make
eco2-signoff`, signoff/cbg_chip_eco2.toml), with the slack through the new
nets (`make eco2-slack`) and the picture (`make eco2-image`). The third
writes the hand-off views of the 1.2 chip (`make chip-views`), then runs the
project's own checks: `check-floorplan` on the partition, `eco2-checks` on
the 1.2 chip, `check-gds-layers-eco2`, which compares the 1.2 GDS with the
1.1 GDS layer by layer and fails on a change outside Metal1 to Metal5 and
Via1 to Via4 (flow/eco2_checks.mk), and `bench-trace-eco2`. The 1.0 and 1.1
chips' own sign-off runs are not repeated (`make chip-signoff` and
`make eco-signoff` run them). The partition's stages run on PART_CORES
threads (8) and the chip's on NUM_CORES, its detailed route and ECOs on
CHIP_ROUTE_CORES, ECO_CORES and ECO2_CORES (8 each). `SIGNOFF_RECORD=--record`
writes the runs' figures to runs/signoff.csv. It took 2 h 16 min with
NUM_CORES=6 in the release 1.2 run (runs/release-1.2.rst) and runs outside CI.
`make reset-slack`, `make bench-trace` and `make bench-trace-netlist`
(flow/results.mk) make the figures of doc/results.rst from the 1.0 build,
and `make bench-trace-eco2` and `make bench-trace-netlist-eco2` from
revision 3.

The CR-2 stage (flow/eco2/cr2.py) adds, removes, moves and resizes no cell.
It takes six gates of the spare group beside QEVENT off their tie nets, and
turns CHIP_ID bit 0 back to its 1.0 net. For the route every net that the
change does not touch is made special, with its own wires as special wires,
and gets its wire back unchanged afterwards. A tapped net keeps its wire and
gains a routed branch. The stage compares every net's routing statements
before and after, stops on a change to a net that it did not touch or on a
net over the antenna ratio, and reports the new nets, the spares used and
left (build/cbg_chip_eco2/reports) and the nets that changed
(`nets_rerouted`, which the sign-off configuration bounds). The 1.2 GDS keeps
the 1.1 metal fill outside the fill tiles that the new wires cross
(flow/eco2/refill.py).

`make eco-image` draws the ECO'd chip with the patch in red and the spare
groups in blue (build/cbg_chip_eco/final.png; `-rd box=x1,y1,x2,y2` in its
klayout line zooms in).

`make eco-checks` (flow/eco_checks.mk) runs the chip's own checks again on
the ECO'd chip of release 1.1: `check-fourstate-netlist`, `check-scan-chip`,
`own-checks` and `reset-slack`. They read the ECO's final database
(build/cbg_chip_eco/6_final.odb), its own extraction, the patched constraints
in build/eco and the ECO's sign-off run (`ECO_CHIP_RUN`, by default
build/signoff/cbg_chip_eco.full), and write to build/checks_eco and
build/results_eco, so the 1.0 results stay as they are. No flow stage is
started, so you must build the ECO and run its sign-off first. On a final
database the four-state check reads the chip netlist written without fill
beside the partition's final netlist, the scan check shifts every chain
through the final databases of both levels, and the channel check counts the
routed wires, since the ECO has no global route of its own. The partition is
unchanged, so its checks are not repeated.

`make eco2-checks` (flow/eco2_checks.mk) runs the same checks on the 1.2
chip, from its final database, its extraction, the constraints in build/eco2
and its sign-off run (`ECO2_CHIP_RUN`, by default
build/signoff/cbg_chip_eco2.full), and writes to build/checks_eco2 and
build/results_eco2. `make eco2-image` draws the 1.2 chip with the spares used
in red and those left in blue (build/cbg_chip_eco2/final.png).

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, KLayout, Verilator, Icarus Verilog 13, SymbiYosys, Python 3, and the IHP SG13G2
PDK at $PDK_ROOT with the OpenROAD flow platform at $FLOW_HOME.

## Open

- Nothing stands in signoff/pending.
- `make bench-trace` was not run on revision 2 (release 1.1). It was run on
  revisions 1 and 3.
- The kit has no commit record (no version control data or version file in
  $PDK_ROOT/ihp-sg13g2), so the base digest names it by a hash of its 1,091
  files and says so, and the flow platform likewise.
- The CR-2 stage reports the setup slack through each new net but no hold
  slack: OpenSTA stopped with a segmentation fault on the hold query through
  those pins in the stage's report session. Hold on every path is judged by
  the sign-off run.
- The router's last report of the CR-2 route holds one spacing entry between
  the new branch of `_00720_` at `reg_read_data[0]/D` and the held scan
  enable `net5629`. The router saw that net as special wires; the sign-off
  command's routing check on the joined database finds no violation there.
- Capture in test mode is not timed (no constraint mode for it), and the
  other limits that the chip's user must know are in doc/integration.rst
  (Known limits).
