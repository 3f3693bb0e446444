Run rel-2.1d: the mended design through both levels, SIGNOFF PASS at both, one own check missed
================================================================================================

One ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` from a clean clone of commit 8dced5e, HOME unset, with an
empty build folder, 18:15 to 19:52 UTC on a machine whose ``signoff`` reports version 1.6d. The make ended with an error (its signoff target failed): both
sign-off runs passed and one own check, ``check_channels``, failed. So it is not a release. Its layout inputs are
those of rel-2.1c (commit 640d39c differs only in the Makefile's order of the sign-off runs and in documents), and it
built the same layout: every figure below that both runs report is equal.

Figures are read from ``build/signoff/cbg_part.full/report.json``, ``build/signoff/cbg_chip.full/report.json`` and
the make log. ``runs/signoff.csv`` is the run's ``--record`` output.

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The chip's drc, lvs, power, ir and levels read the partition as a signed-off black box from its report ("passed in
build/signoff/cbg_part.full/report.json"). drc found no marker, beside the 1,168 bond-pad markers inside the kit's
I/O cells that the command notes and does not count.

Figures against release 2.0
---------------------------

.. csv-table::
   :header: "Figure", "Release 2.0", "rel-2.1d"

   "Partition setup, slow (ns)","+0.176","+0.231"
   "Partition hold, fast (ns)","+0.090","+0.079"
   "Partition power, workload, typical (mW)","5.086","5.165"
   "Chip setup at slow: func, standby, shift (ns)","+0.517, +2.278, +0.581","+0.639, +2.590, +0.652"
   "Chip hold at fast: func, standby, shift (ns)","+0.054, +0.121, +0.054","+0.057, +0.106, +0.057"
   "Chip power, workload, typical (mW)","33.797","33.005"
   "Die (um)","2,879.04 x 2,506.14","2,880.96 x 2,506.14 (7,220,089 um²)"
   "Cells, first synthesis: partition, top","8,514, 9,853","8,560, 9,653"
   "Mutants caught: partition, chip","27, 27 of 30","27, 27 of 30 (control 19 and 16 of 20)"
   "Line and branch coverage: partition","98.1%, 97.3%","98.6%, 97.7%"
   "Line and branch coverage: chip","97.9%, 97.6%","98.1%, 97.7%"
   "Static IR drop: partition, chip (worst rail)","0.044%, 0.244%","0.035%, 0.224%"
   "CLK_CORE insertion / skew, slow (ns)","4.332 / 0.375","4.427 / 0.320"
   "CLK_CORE insertion / skew, fast (ns)","1.768 / 0.155","1.808 / 0.141"
   "SCK insertion / skew, slow (ns)","1.985 / 0.385","1.737 / 0.177"
   "CLK_WAKE insertion / skew, slow (ns)","2.271 / 0.189","2.301 / 0.213"
   "TxD/TxEN_N valid after OSC_IN (ns)","3.193 to 10.037","3.212 to 9.730"
   "TxD/TxEN_N spread, slow / fast (ns)","1.931 / 1.041","1.581 / 0.936"
   "IR sum over both levels, VDD / VSS","0.136% / 0.168%","0.140% / 0.159%"

The partition's mutant survivors are 8 (the reset synchronizer's test-mode bypass) and 18 and 22 (two checker
registers left out of reset); mutant 21 of earlier draws (the blanked idle count) is caught by ``blank_idle``. The
chip's are 2 (``is_quarantine`` in the SPI bridge), 3 (``pick`` in the relay) and 4 (``relay_active`` in the
timebase).

Own checks
----------

Passed: handoff, check_floorplan, fourstate and scan shift at both levels, flat timing, check_clocks, output window,
IR sum, check_floorplan_chip (13 checks: partition utilization 55.9%, channels 22.68 to 29.76 um, the pinout of
commit 7a400bf), signal layers, shift capture (2,642 of 2,642 SCE pins), reset slack, and bench_trace on the RTL and
on the netlists.

Failed: ``check_channels``, 32 of 33 segments. The horizontal centre channel's segment west of the crossing, 1,322 to
1,426 um, carries 93 wires against its budget of 90 (90% of 100 tracks: Metal3 43 of 44, Metal5 50 of 56) on the
global routes, as in rel-2.1c; the segment east of the crossing carries 84. The nets are listed in rel-2.1c's record.
The routed chip passed the sign-off routing and drc checks.

Other figures read: the data-transition target of 1.0 ns is exceeded after the last stage on 12 partition pins (up to
1.083 ns) on the flow's estimate and on no chip pin (worst 0.912 ns); spare cells 234 at the top (2.1%) and 104 in the
partition (1.0%); 10,683 of 13,188 CLK_CORE clock pins behind 521 register gates.

What it decided
---------------

The mended design signs off at both levels with the sign-off command. It is not released, since the channel
segment beside the crossing is three wires over its track budget; that needs a change of the merge group's placement
or of the chip's global route, and a new run.

Pictures
--------

``make chip-record-images IMAGE_RUN=rel-2.1d`` on the run's final database drew ``runs/images/rel-2.1d-routed.png``
(the routed chip), ``rel-2.1d-small.png`` and ``rel-2.1d-crossing.png``; the last shows the horizontal centre channel
full of Metal3 and Metal5 wiring on both sides of the crossing.
