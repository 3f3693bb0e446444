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

![Release 2.3 (run rel-2.3b): the routed chip](runs/images/rel-2.3b-small.png)

The specification is in doc/plan.rst (design, floorplan, clocking) and
doc/interface.rst (ports, registers, protocols). doc/integration.rst is for
board and chip integration, doc/pinout.rst lists every pad (generated from
the final database), doc/results.rst gives the stop, restart and reset
results, doc/design_review.rst holds the plan review, and runs/ records every
run that decided something.

## Status

Release 2.3 (revision 3) is **signed off** (runs/release-2.3.rst): run
rel-2.3b, one `make signoff` from a clean clone of commit 779a56b, gave
SIGNOFF PASS for `cbg_part` and `cbg_chip`, with both power goals met, and
every own check passed. Every figure in the target table below is from that
run.

Release 2.3 changes only the chip's power grid (commits 2d6469b and
779a56b), for the kit's rule TM2.bR: TopMetal2 lines stand 5 um apart where
one of them is wider than 5 um and they run side by side for more than
50 um. The core ring's two nets, each pair of 8 um TopMetal2 straps and the
supply pads' TopMetal2 fingers stand 5 um apart, and a finger gap that a
strap of the same net crosses is filled over that stretch, so that no slit
under TopMetal2's 2 um space (TM2.b) is left. `make check-topmetal2` counts
0 markers on the chip's GDS. Release 2.2's chip has 37 such gaps of 3 and
4 um (runs/grid-tm2.rst). The RTL, constraints and the partition are
release 2.2's, and CHIP_ID stays 0xCB600003.

Release 2.2 (commit 62428f7, runs/release-2.2.rst) mends the timebase's
rate spreading (commit 5612bab): a spread
event takes the sign of the RATE_CORR whose magnitude the accumulator added,
also in the clock cycle in which the midpoint loads a RATE_CORR of the other
sign. The own bench's
`rate_sign` run fails on release 2.1's RTL and passes on release 2.2's. The
register map is unchanged, and CHIP_ID stays 0xCB600003. The partition is
unchanged; the chip was built again from RTL.

Release 2.1 mends three faults of release 2.0 in the partition and top RTL
(commits 2f77209 and 1e7d3ca): a frame that followed the channel idle
delimiter was dropped after blanking, a cycle count mismatch hid a length or
flags mismatch so that the relay ran over the next slots, and a quarantined
babbler kept the follow-up window open so that no other branch was
quarantined. The project's own bench has a run for each (`blank_idle`,
`header_cut`, `quarantined_babbler`), each failing on release 2.0's RTL and
passing on release 2.1's. The register map is unchanged, and CHIP_ID stays
0xCB600003 (commit 36148c3, runs/release-2.1.rst). Both levels were built
again from RTL; the chip's placement puts
the relay merge's `rly_ok` gates at their partition pins and gives the merge
group local reset and scan-enable trees (commit 36148c3), which keeps every
centre-channel segment within its track budget (runs/merge-trees.rst).

Release 2.0 (revision 3, commit da8c66f, runs/release-2.0.rst) gated
register clocks to save power: the partition takes 5.086 mW against
19.633 mW in release 1.2 (goal at most 15.0 mW), and the chip 33.797 mW
against 99.089 mW (goal at most 82.0 mW), on the locked workload at the
typical corner. CR-1 and CR-2 are folded into rtl/, constraints/, model/ and
doc/interface.rst, and the testbench in tb/ is the locked revision 3 bench.

## Releases and how to build them

Each release is rebuilt from its own commit. Check the commit out into a
fresh clone, keep the build folder empty, and run the command below.
Main is at release 2.3 (commit 779a56b; the commits after it add records and documents, and change comments only in flow/chip/pdn.tcl and flow/checks.mk).

The ECO and metal-change scripts, patches and checks of releases 1.1 and 1.2
stay in the tree under eco/ (their test inputs under tests/cases/eco/), as
unchanged copies of their last versions; eco/README.md lists them. The current
layout needs none of them, and neither the build nor CI uses them. They run at
the commits of those releases in the table, 6b49af9 and 4394723, at the paths
they had there. Releases 2.0, 2.1, 2.2 and 2.3 are new runs of the whole
flow and need no ECO or metal-change script; none was added.

| Release | Revision | CHIP_ID | Commit | Record | Command |
|---|---|---|---|---|---|
| 1.0 | 1 | 0xCB600001 | fb15f05 (the run built 987d0d5, which differs only in records) | runs/release-1.0.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |
| 1.1 | 2 | 0xCB600002 | 6b49af9 (recorded at cdac462) | runs/release-1.1.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |
| 1.2 | 3 | 0xCB600003 | 4394723 (recorded at ee6f6bb) | runs/release-1.2.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |
| 2.0 | 3 | 0xCB600003 | da8c66f | runs/release-2.0.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |
| 2.1 | 3 | 0xCB600003 | 36148c3 | runs/release-2.1.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |
| 2.2 | 3 | 0xCB600003 | 62428f7 | runs/release-2.2.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |
| 2.3 | 3 | 0xCB600003 | 779a56b | runs/release-2.3.rst | `make NUM_CORES=6 SIGNOFF_RECORD=--record signoff` |

Release 1.1 is CR-1 applied as an ECO to the 1.0 chip, and release 1.2 is
CR-2 applied in metal only to the 1.1 chip, so each of those runs rebuilds
the releases before it. The database of the release 1.0 run was not kept;
the 1.0 chip rebuilt at 4394723 gives release 1.0's recorded sign-off figures
and a base equal to the digest of release 1.2 (runs/base-1.2.json).

## Targets and results

Figures are from the release 2.3 run (rel-2.3b, runs/release-2.3.rst), built
from commit 779a56b: the partition's sign-off run, the chip's, and the own
checks of the same run. Release 2.2's figures are in runs/release-2.2.rst,
release 2.1's in runs/release-2.1.rst, release 2.0's in
runs/release-2.0.rst and release 1.2's in runs/release-1.2.rst.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | >= 0 ns | partition +0.231 ns; chip func +0.735 ns, standby +2.359 ns, shift +0.579 ns (outputs included) | sign-off runs, release 2.3 |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 ns | partition +0.079 ns at fast (shift +0.079 ns); chip at fast func +0.051 ns, standby +0.128 ns, shift +0.051 ns | sign-off runs, release 2.3 |
| Power, workload at 120 MHz, typical corner | partition <= 15.0 mW, chip <= 82.0 mW | partition 5.165 mW, chip 34.143 mW (release 1.2: 19.633 and 99.089 mW) | sign-off runs (power, goals), release 2.3 |
| Slew, capacitance, fanout and antenna limits | none over | none over at either level | sign-off runs, release 2.3 |
| Routing, LVS and DRC | clean | clean at both levels | sign-off runs, release 2.3 |
| TopMetal2 wide-line space (the kit's TM2.bR) | >= 5.0 um beside lines wider than 5.0 um over runs of more than 50.0 um | 0 markers on the chip's GDS (release 2.2's grid: 37) | check_topmetal2, release 2.3; runs/grid-tm2.rst |
| Register bits behind a clock gate | gate groups of 4 bits and more, per doc/plan.rst | partition 2,299 of 2,741 behind 105 gates; chip-wide 10,683 of 13,190 CLK_CORE clock pins behind 521 register gates; SCK and CLK_WAKE ungated | scan stage log and check_clocks, release 2.3 |
| CLK_CORE insertion from OSC_IN | < 6.0 ns | 4.425 ns slow, 1.806 ns fast | check_clocks, release 2.3 |
| CLK_CORE skew chip-wide | < 0.7 ns | 0.344 ns slow, 0.128 ns fast | check_clocks, release 2.3 |
| SCK and CLK_WAKE insertion / skew | < 3.5 ns / < 0.5 ns | SCK 1.643 / 0.084 ns, CLK_WAKE 2.226 / 0.174 ns (slow) | check_clocks, release 2.3 |
| TxD/TxEN_N valid after OSC_IN | 2 to 12 ns | 3.198 ns (fast) to 9.762 ns (slow) | check_output_window, release 2.3 |
| TxD/TxEN_N spread, late against early | <= 2 ns | 1.649 ns slow, 0.942 ns fast | check_output_window, release 2.3 |
| RxD-to-TxD relay latency in RTL | <= 6.5 cycles | 6 cycles | sign-off bench, release 2.3 |
| Frames lost under sustained load | 0 | 0 | sign-off bench, release 2.3 |
| Frames lost in other partitions at a restart | 0 | 0 | sign-off bench and bench_trace, release 2.3 |
| Core release after wakeup detection | <= 1,100 CLK_WAKE cycles | 1,005 | sign-off bench and bench_trace, release 2.3 |
| Die area | <= 7,416,000 um² | 7,220,089 um² (2,880.96 x 2,506.14 um; release 2.0 7,215,277 um²) | chip sign-off run, release 2.3 |
| Partition starting utilization | 56% | 55.9% | check_floorplan_chip, release 2.3 |
| Top channel width | <= 30 um | 29.76 um at most | check_floorplan_chip, release 2.3 |
| Channel track budget per 100 um segment | <= 90% of the tracks | 33 of 33 segments within budget on the global routes (75 wires for 90 west of the crossing, 87 for 90 east of it) | check_channels, release 2.3 |
| Static IR drop, partition share | <= 1.0% | 0.035% | partition sign-off run, release 2.3 |
| Static IR drop, chip share and sum | <= 1.8%, < 3% | chip 0.232% at worst; sum 0.143% (VDD) and 0.168% (VSS) | chip sign-off run with the pads as feed points, check_ir_sum, release 2.3 |
| Spare cells | about 2% of the top, about 1% of the partition | top 221 in 17 groups (1.9%), partition 104 in 8 groups (0.9%) | spare stage logs, release 2.3 |
| Cells, first synthesis | about 78,000 in total | 43,869 (4 x 8,560 + 9,629) | sign-off runs, release 2.3 |
| Line and branch coverage | >= 90% | chip 98.1% and 97.7%, partition 98.6% and 97.7% (own bench beside the locked one) | sign-off runs, release 2.3 |
| Mutants caught | >= 26 of 30 | partition 27 of 30, chip 27 of 30 with the own bench; the locked bench alone catches 23 and 25 | sign-off runs, release 2.3 |

The chip's worst setup slack is in mode shift (+0.579 ns). The partition's
figures equal release 2.2's, whose partition was built from the same inputs.
Release 2.2's chip took 1.14 mW more than release 2.1's, in its clock
network (runs/release-2.2.rst); release 2.3's takes 0.002 mW more than
release 2.2's.

Chip figures from check_clocks and check_output_window come from one flat
session per corner with every level's netlist and extracted parasitics. The
placement and global-route figures of the 1.0 flow (placed WNS, overflow)
and the testbench's run time are in the release 1.0 record.

## RTL freeze

The RTL in rtl/ was frozen at commit e85888f. Since then an RTL change needs
a reason from a report, a review or a failing test, named in its commit. Two
changes were made before release 2.0. Commit bc70792, for chip-24's setup misses: the relay
merge takes every control of its multiplexer from a register beside it (a
start mask loaded at the slot start, its own copies of the partitions'
active flags, a one-hot source), and the timebase chooses the table entry
to write a cycle ahead. The ports and the relay pipeline are unchanged, and
`make check-relay-equiv` proves the new merge equal to the old one at every
output in every reachable state. Commit ba12303, for chip-25's setup miss at
the guardian: the QUARANTINE write is requested a cycle after the bits
change, from a registered copy, and the bridge holds host requests to that
partition from the change on, as before. For release 2.0 the register
clock gating changed the RTL of both levels (commits ac1ee90 and b8393ec),
for the power report of runs/power-1.2.rst; `make check-gating-equiv` proves
each gated unit equal to its revision 3 version. Commit da8c66f casts the
decoder's next-state assignment to its state type, for the failing
`check_fourstate` of a release candidate, with no change of logic. After
release 2.0, commits 2f77209 and 1e7d3ca mend the decoder's idle count after
blanking (the front end now holds the decoder's samples recessive only while
TxEN_N is low), the checker's relay drop at a header mismatch and the
guardian's follow-up window, for three faults that the own bench's
`blank_idle`, `header_cut` and `quarantined_babbler` runs show; the gating
proofs compare those three units against their revision 3 sources with the
same mends (tests/gating_equiv/*/ref_mend.patch). After release 2.1, commit
5612bab registers the sign of RATE_CORR beside its magnitude in the
timebase, so that a rate spread event keeps the sign of the RATE_CORR that
reached it, for the fault that the own bench's `rate_sign` run shows; the
timebase's gating proof compares against its revision 3 source with the same
mend (commit 62428f7). CI runs the coverage check from the freeze on.

## Running

The test command, which CI runs through .ci/run, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the model's tests (`make test-model`), the flow through global
placement and detailed placement of `cbg_part`, the floorplan and scan check,
`signoff run --early` at both levels, the merge's equivalence proof
(`make check-relay-equiv`), the clock-gating proofs, and the TopMetal2
spacing check on its nine cases (`make check-topmetal2-cases`) and on the
power grid of a chip built around abstracts of the placed partition
(`make check-topmetal2-early`).

The kit's rule TM2.bR (TopMetal2 lines 5.0 um apart where one is wider than
5.0 um and they run side by side for more than 50.0 um) is measured by the
project's own check, `scripts/check_topmetal2_wide_space.py`: the sign-off
command's layout check does not report it (release 2.2's GDS passed with 37
such gaps), and the kit's deck (`run_drc.py --table topmetal2`, recommended
rules on) reports no marker on two 8 um lines 4 um apart over 100 um
(runs/grid-tm2.rst). `make check-topmetal2` runs it on the chip's GDS,
`make check-topmetal2-grid` on the power grid stage's database.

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

`make signoff` builds both levels from an empty build folder, as three makes
in turn (Makefile). The first builds the chip to GDS beside the partition's
sign-off run (`make signoff-part`). The second runs the sign-off command on
the chip (`make chip-signoff`), which reads the partition's report and so
starts once that run has ended. The third writes the hand-off views (`make
chip-views`) and runs the project's own checks: `check-floorplan`,
`check-fourstate`, `check-scan`, `own-checks` (flat timing, clocks, output
window, IR sum, chip floorplan and pinout, signal layers, shift capture,
TopMetal2 spacing on the GDS, channels), `reset-slack`, `bench-trace` and `bench-trace-netlist`. The
partition's stages run on PART_CORES threads (8) and the chip's on NUM_CORES,
its detailed route and ECO on CHIP_ROUTE_CORES (8). `SIGNOFF_RECORD=--record`
writes the runs' figures to runs/signoff.csv. The run is outside CI.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, KLayout, Verilator, Icarus Verilog 13, SymbiYosys, Python 3, and the IHP SG13G2
PDK at $PDK_ROOT with the OpenROAD flow platform at $FLOW_HOME.

## Open

- The bench's frames 2 bits after the hold-off, which catch partition
  mutant 21, start close to the earliest time at which the mended decoder
  takes the channel as idle; a change of the front end's latency by a bit
  would move that time (tests/bench/cbg_chip_extra_tb.sv, `blank_idle`).
- The own bench's blanking runs drive the echo on RxD as the node model
  resolves the bus, with no transceiver loop delay beyond the tail that
  `blank_idle` adds by hand; a longer echo tail than the hold-off is treated
  as a transmission in progress and not relayed.
- The mutant bars hold only with the project's own bench beside the locked
  one (tests/bench/, `[[extra_bench]]`, 27 of 30 at both levels in the
  release 2.0, 2.1, 2.2 and 2.3 runs). Sign-off with `--release` leaves an
  extra bench out, and the locked bench alone catches 24 (partition) and 25
  (chip) of 30 in release 2.0, and 76.7% (23) and 83.3% (25) of 30 in
  releases 2.1, 2.2 and 2.3, since the gated RTL moved the draw. The
  survivors are listed in runs/release-2.0.rst, runs/release-2.1.rst,
  runs/release-2.2.rst and runs/release-2.3.rst.
- The data-transition target of the repair stages (1.0 ns, doc/plan.rst) is
  exceeded after the last stage on 1 chip pin (1.021 ns) and 25 partition
  pins (up to 1.312 ns) in release 2.0, on 12 partition pins (up to
  1.083 ns) and no chip pin in release 2.1, and on the same 12 partition
  pins and 3 chip pins (up to 1.050 ns) in release 2.2, and on the same 12
  partition pins and no chip pin (0.982 ns at worst) in release 2.3, on the
  flow's estimate; the sign-off limits hold.
- Release 2.2's chip takes 1.14 mW more than release 2.1's, in its clock
  network: the clock tree stage placed 438 delay buffers for the gated
  leaves against 247; why the new placement needs them was not analysed
  (runs/release-2.2.rst).
- The own bench's `rate_sign` run meets the clock cycle of a spread event
  with the rate midpoint's finish by timing: it relies on the midpoint of two
  sync frame IDs finishing 36 clock cycles after the NIT starts. A change of
  the midpoint engine's run time would move the finish off that clock cycle,
  and the run would then no longer test the mend
  (tests/bench/cbg_chip_extra_tb.sv).
- The TopMetal2 spacing check (`scripts/check_topmetal2_wide_space.py`)
  measures the run of each pair of facing edges on its own: a run of more
  than 50 um that is made of several edge pieces of 50 um or less, as beside
  a line with jogs or notches, is not summed and so not flagged. The chip's
  TopMetal2 lines are straight, but no case covers such a run.
- The kit's deck reports no TM2.bR marker on plain violating layouts (the
  case `wide_pair_4um`, and release 2.2's grid in run grid-tm2a), and the
  sign-off command's layout check passed release 2.2's GDS; only the
  project's own check judges that rule. CI judges it on the power grid stage
  of a chip around the placed partition's abstracts, without the fill; the
  full `make signoff` judges the final GDS.
- Release 2.0's chip takes 2.7 mW more than the development run chip-31,
  mostly in the top's clock network and the timebase; not analysed.
- The chip flow's global-route estimates read the deepest paths up to 1.3 ns
  faster than the routed extraction; a 1.5 ns repair margin covers that
  (runs/release-2.0-candidates.rst), and no calibration of the estimate was
  made.
- `make bench-trace` was not run on revision 2 (release 1.1).
- The points left open by release 1.2's metal-only stage (its hold report and
  one router entry) are in runs/release-1.2.rst. They concern the 1.2
  database only.
- Capture in test mode is not timed (no constraint mode for it), and the
  other limits that the chip's user must know are in doc/integration.rst
  (Known limits).
