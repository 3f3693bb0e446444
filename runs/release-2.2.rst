Release 2.2 (run rel-2.2c): the timebase's rate spreading mended, SIGNOFF PASS at both levels, every own check passed
=====================================================================================================================

One ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` from a clean clone of commit 62428f7, HOME unset, with an
empty build folder, 05:48 to 07:30 UTC on a machine whose ``signoff`` reports version 1.6d. The make exited 0: both sign-off
runs passed and every own check passed. Commit 5612bab is release 2.1's RTL with one change in
``rtl/cbg_timebase.sv``: a rate spread event takes its direction from the sign of RATE_CORR registered beside the
magnitude that the accumulator adds, and carries it to ``rate_owed``, instead of reading RATE_CORR's sign a clock
cycle later. It adds the own-bench run ``rate_sign`` to the chip's ``[[extra_bench]]``. Commit 62428f7 adds the same
mend to the revision 3 reference of the timebase's clock-gating proof (``make check-gating-equiv``, which CI runs and
``make signoff`` does not), which fails at 5612bab. The constraints, the partition's RTL and both levels' flow scripts
are those of release 2.1.

Figures are read from ``build/signoff/cbg_part.full/report.json``, ``build/signoff/cbg_chip.full/report.json`` and
the make log. ``runs/signoff.csv`` is the run's ``--record`` output.

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The chip's drc, lvs, power, ir and levels read the partition as a signed-off black box from its report.

The test of the mend
--------------------

``rate_sign`` (tests/bench/cbg_chip_extra_tb.sv) drives two sync nodes whose shifts make the rate midpoint of cycle 7
load RATE_CORR 0 over -2, and that of cycle 13 load -2 over +2, each in the clock cycle of a spread event. Built with
Verilator as the sign-off command builds the own bench, on the RTL of release 2.1 it fails twice: OFFSET_CORR reads
-1 after cycle 9 (expected 1) and 2 after cycle 15 (expected 0). On commit 5612bab it passes, in 6.9 s. In each run
the sign-off command ran it in the chip's coverage and mutant checks, beside the other four own-bench runs.

Runs before the release
-----------------------

- rel-2.2a, a trial: the RTL of 5612bab through ``make signoff`` on a copy of rel-2.1e's build folder, so that the
  partition's layout stages were not redone (their inputs are unchanged) and the chip was built again from synthesis;
  the new bench run was copied in while the partition's sign-off ran. Both sign-off runs passed every check but
  ``record`` (run without ``--record``, so the recorded figures of release 2.1 were compared and differ), and every
  own check passed. It decided that a clean run could start.
- rel-2.2b: one ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` from a clean clone of commit 5612bab, 04:01 to
  05:43 UTC. The make exited 0: SIGNOFF PASS at both levels, every own check passed. It is not the release, since
  the timebase's clock-gating proof fails at 5612bab; commit 62428f7 mends the proof and changes nothing that
  ``make signoff`` reads.

rel-2.2a, rel-2.2b and rel-2.2c give the same chip figures in every figure read below.

Figures against release 2.1
---------------------------

.. csv-table::
   :header: "Figure", "Release 2.1 (rel-2.1e)", "Release 2.2 (rel-2.2c)"

   "Partition setup, slow (ns)","+0.231","+0.231"
   "Partition hold, fast (ns)","+0.079","+0.079"
   "Partition power, workload, typical (mW)","5.165","5.165"
   "Chip setup at slow: func, standby, shift (ns)","+0.411, +2.518, +0.640","+0.881, +2.405, +0.580"
   "Chip hold at fast: func, standby, shift (ns)","+0.057, +0.099, +0.057","+0.062, +0.127, +0.062"
   "Chip power, workload, typical (mW)","33.001","34.141 (clock network 6.928, was 5.774)"
   "Die (um)","2,880.96 x 2,506.14","2,880.96 x 2,506.14 (7,220,089 um²)"
   "Chip cell area (um²)","307,960","310,277"
   "Cells, first synthesis: partition, top","8,560, 9,653","8,560, 9,629"
   "Mutants caught: partition, chip","27, 27 of 30 (control 19 and 16 of 20)","27, 27 of 30 (control 19 and 17 of 20)"
   "Line and branch coverage: partition","98.6%, 97.7%","98.6%, 97.7%"
   "Line and branch coverage: chip","98.1%, 97.7%","98.1%, 97.7%"
   "Static IR drop: partition, chip (worst rail)","0.035%, 0.229%","0.035%, 0.225%"
   "CLK_CORE insertion / skew, slow (ns)","4.444 / 0.325","4.396 / 0.315"
   "CLK_CORE insertion / skew, fast (ns)","1.844 / 0.173","1.818 / 0.142"
   "SCK insertion / skew, slow (ns)","1.694 / 0.141","1.637 / 0.087"
   "CLK_WAKE insertion / skew, slow (ns)","2.322 / 0.265","2.245 / 0.181"
   "TxD/TxEN_N valid after OSC_IN (ns)","3.216 to 9.744","3.197 to 9.760"
   "TxD/TxEN_N spread, slow / fast (ns)","1.589 / 0.940","1.647 / 0.941"
   "IR sum over both levels, VDD / VSS","0.140% / 0.159%","0.141% / 0.162%"
   "Channel segments within budget","33 of 33 (global routes and routed wires)","33 of 33 (global routes and routed wires)"

The partition's figures equal release 2.1's: its RTL and flow are unchanged and the stages rebuilt it to the same
result. The chip's worst setup path is now in mode shift, from ``u_part1`` to the output TxEN_N[6] (+0.580 ns); in
mode func it is the band's SRAM read into ``u_schedule.capture[90]`` (+0.881 ns). The timebase's ``offset_owed``
path, release 2.1's worst at +0.411 ns, is not among the 25 paths that the func report lists, so its slack is above
+0.881 ns. The two new registers add two ungated CLK_CORE pins (13,190, of which 10,683 behind 521 register gates),
and the core reset synchronizer now releases 2,170 ends.

The chip's power rises by 1.14 mW, of which 1.15 mW is in the clock network, and the chip has 193 more placed cells
(14,300). The clock tree stage's log shows where: its second round of delay buffers for the gated leaves placed 438
buffers, against 247 in rel-2.1e (118 leaves delayed against 125), and its group of 2,156 ungated sinks reached the
clock from 3.596 ns, against 3.734 ns for 2,154 sinks in rel-2.1e. Why the new placement needs the longer delays was
not analysed. The power goal (82.0 mW) holds.

The partition's mutant survivors are 8, 18 and 22, as in release 2.1. The chip's are 2 (``is_quarantine`` in the SPI
bridge), 3 (``pick`` in the relay) and 4 (``relay_active`` in the timebase), and in the control draw 90 (a decoder
case match), 94 (a partition register's ``load_sync``) and 101 (``entry_has_even`` in the timebase's deviation
table). The locked bench alone catches 76.7% of the partition's and 83.3% of the chip's mutants, as the sign-off
command notes.

Own checks
----------

All passed: handoff, check_floorplan, fourstate and scan shift at both levels (the chip's core chain of 2,214
registers, its always_on chain of 430, each partition's 2,741), flat timing, check_clocks, output window, IR sum,
check_floorplan_chip (13 checks, the pinout of doc/pinout.rst against the database included), signal layers, shift
capture (2,644 of 2,644 SCE pins), channels, reset slack, and bench_trace on the RTL and on the netlists.

``check_channels`` on the global routes of ``5_2_grt.odb``: 33 of 33 segments. The highest against their budgets:

.. csv-table::
   :header: "Segment (um)", "Wires / budget, global routes", "Wires / budget, routed wires of 6_final.odb"

   "horizontal west 1,322 to 1,426","75 / 90 (Metal3 32/44, Metal5 43/56)","69 / 90"
   "horizontal east 1,455 to 1,559","87 / 90 (Metal3 43/44, Metal5 44/56)","79 / 90"
   "vertical north 1,597 to 1,705","64 / 70","53 / 70"

The routed-wire figures come from ``scripts/check_channels.py --routes wires`` on the run's final database, run by
hand after the make; it also passed 33 of 33.

``make reset-slack``: the core reset release keeps +3.520 ns at slow (2,170 ends, worst at
``u_timebase.record_cycle[1]``), the CS_N release +4.966 ns and the RST_N release +5.177 ns.

Other figures read: the data-transition target of 1.0 ns is exceeded after the last stage on 12 partition pins (up
to 1.083 ns) and on 3 chip pins (up to 1.050 ns, at ``eco_load_06088/A``) on the flow's estimate; the sign-off limits
hold. Spare cells: 221 at the top in 17 groups (1.9% of 11,342 top cells) and 104 in the partition (0.9%).

What it decided
---------------

Commit 62428f7 is release 2.2: the timebase's spread events keep the sign of the RATE_CORR that reached them (commit
5612bab), at both levels signed off, with every own check passing. CHIP_ID stays 0xCB600003, since the register map is unchanged. No ECO
or metal-change script was written; the layout is a new run of the whole flow.

Pictures
--------

``make chip-record-images IMAGE_RUN=rel-2.2c`` on the run's final database drew ``runs/images/rel-2.2c-routed.png``,
``rel-2.2c-small.png`` and ``rel-2.2c-crossing.png``. ``make pinout PINOUT_RUN=rel-2.2c`` wrote doc/pinout.rst; the
pad positions are those of release 2.1.
