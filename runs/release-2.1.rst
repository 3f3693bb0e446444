Release 2.1 (run rel-2.1e): the mended design through both levels, SIGNOFF PASS at both, every own check passed
===============================================================================================================

One ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` from a clean clone of commit 36148c3, HOME unset, with an
empty build folder, 22:37 to 00:16 UTC on a machine whose ``signoff`` reports version 1.6d. The make exited 0: both
sign-off runs passed and every own check passed. Commit 36148c3 is rel-2.1d's commit 8dced5e with two changes to the
chip's placement (the merge group's ``rly_ok`` gates at their pins, and local reset and scan-enable trees for the
group; runs/merge-trees.rst) and records; the RTL, the constraints and the partition's flow are those of rel-2.1d.

Figures are read from ``build/signoff/cbg_part.full/report.json``, ``build/signoff/cbg_chip.full/report.json`` and
the make log. ``runs/signoff.csv`` is the run's ``--record`` output.

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The chip's drc, lvs, power, ir and levels read the partition as a signed-off black box from its report.

Figures against release 2.0 and rel-2.1d
----------------------------------------

.. csv-table::
   :header: "Figure", "Release 2.0", "rel-2.1d", "Release 2.1 (rel-2.1e)"

   "Partition setup, slow (ns)","+0.176","+0.231","+0.231"
   "Partition hold, fast (ns)","+0.090","+0.079","+0.079"
   "Partition power, workload, typical (mW)","5.086","5.165","5.165"
   "Chip setup at slow: func, standby, shift (ns)","+0.517, +2.278, +0.581","+0.639, +2.590, +0.652","+0.411, +2.518, +0.640"
   "Chip hold at fast: func, standby, shift (ns)","+0.054, +0.121, +0.054","+0.057, +0.106, +0.057","+0.057, +0.099, +0.057"
   "Chip power, workload, typical (mW)","33.797","33.005","33.001"
   "Die (um)","2,879.04 x 2,506.14","2,880.96 x 2,506.14","2,880.96 x 2,506.14 (7,220,089 um²)"
   "Chip cell area (um²)","not read here","308,123","307,960"
   "Cells, first synthesis: partition, top","8,514, 9,853","8,560, 9,653","8,560, 9,653"
   "Mutants caught: partition, chip","27, 27 of 30","27, 27 of 30","27, 27 of 30 (control 19 and 16 of 20)"
   "Line and branch coverage: partition","98.1%, 97.3%","98.6%, 97.7%","98.6%, 97.7%"
   "Line and branch coverage: chip","97.9%, 97.6%","98.1%, 97.7%","98.1%, 97.7%"
   "Static IR drop: partition, chip (worst rail)","0.044%, 0.244%","0.035%, 0.224%","0.035%, 0.229%"
   "CLK_CORE insertion / skew, slow (ns)","4.332 / 0.375","4.427 / 0.320","4.444 / 0.325"
   "CLK_CORE insertion / skew, fast (ns)","1.768 / 0.155","1.808 / 0.141","1.844 / 0.173"
   "SCK insertion / skew, slow (ns)","1.985 / 0.385","1.737 / 0.177","1.694 / 0.141"
   "CLK_WAKE insertion / skew, slow (ns)","2.271 / 0.189","2.301 / 0.213","2.322 / 0.265"
   "TxD/TxEN_N valid after OSC_IN (ns)","3.193 to 10.037","3.212 to 9.730","3.216 to 9.744"
   "TxD/TxEN_N spread, slow / fast (ns)","1.931 / 1.041","1.581 / 0.936","1.589 / 0.940"
   "IR sum over both levels, VDD / VSS","0.136% / 0.168%","0.140% / 0.159%","0.140% / 0.159%"
   "Channel segments within budget","33 of 33 (routed wires)","32 of 33 (global routes)","33 of 33 (global routes and routed wires)"

The chip's worst setup path in mode func at slow runs inside the timebase, from ``u_timebase.offset_owed[3]`` to
``u_timebase.offset_owed[15]`` (+0.411 ns); the next is +0.839 ns on the same bus, and the band's SRAM read paths
follow at +0.973 ns. The placement changes of this run touch only the merge group in the horizontal centre channel;
the timebase's path lies in the band, and its slack moved with the new global placement. The stage's own estimate
at global route was +0.944 ns, as in rel-2.1d.

The partition's mutant survivors are 8 (the reset synchronizer's test-mode bypass) and 18 and 22 (two checker
registers left out of reset). The chip's are 2 (``is_quarantine`` in the SPI bridge), 3 (``pick`` in the relay) and
4 (``relay_active`` in the timebase). The locked bench alone catches 76.7% of the partition's and 83.3% of the chip's
mutants, as the sign-off command notes.

Own checks
----------

All passed: handoff, check_floorplan, fourstate and scan shift at both levels, flat timing, check_clocks, output
window, IR sum, check_floorplan_chip (13 checks: partition utilization 55.9%, channels 22.68 to 29.76 um, the pinout
of doc/pinout.rst against the database), signal layers, shift capture (2,642 of 2,642 SCE pins), channels, reset
slack, and bench_trace on the RTL and on the netlists.

``check_channels`` on the global routes of ``5_2_grt.odb``: 33 of 33 segments. The highest against their budgets:

.. csv-table::
   :header: "Segment (um)", "Wires / budget, global routes", "Wires / budget, routed wires of 6_final.odb"

   "horizontal west 1,218 to 1,322","74 / 90","not listed"
   "horizontal west 1,322 to 1,426","76 / 90 (Metal3 34/44, Metal5 42/56)","69 / 90"
   "horizontal east 1,455 to 1,559","84 / 90 (Metal3 44/44, Metal5 40/56)","74 / 90"
   "vertical north 1,597 to 1,705","66 / 70","49 / 70"

The routed-wire figures come from ``scripts/check_channels.py --routes wires`` on the run's final database, run by
hand after the make; it also passed 33 of 33.

The merge step's log: 58 RESET_B pins taken off 14 nets of the reset tree (6 buffers removed), 58 SCE pins off
``scan_en``, each kind now on 8 leaf buffers and one root; 16 ``rly_ok`` gates and the four partitions' active
registers at the relay pins.

Other figures read: the data-transition target of 1.0 ns is exceeded after the last stage on 12 partition pins (up
to 1.083 ns) on the flow's estimate and on no chip pin (worst 0.910 ns); spare cells 234 at the top (2.1%) and 104
in the partition (1.0%); 10,683 of 13,188 CLK_CORE clock pins behind 521 register gates.

What it decided
---------------

Commit 36148c3 is release 2.1: the three relay and guardian mends of release 2.0 at both levels, signed off, with
every own check passing. CHIP_ID stays 0xCB600003, since the register map and the functions are unchanged.

Pictures
--------

``make chip-record-images IMAGE_RUN=rel-2.1e`` on the run's final database drew ``runs/images/rel-2.1e-routed.png``,
``rel-2.1e-small.png`` and ``rel-2.1e-crossing.png``.
