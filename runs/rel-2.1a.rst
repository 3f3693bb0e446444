Trial rel-2.1a: the mended RTL through both levels and sign-off
===============================================================

One ``make NUM_CORES=6 signoff`` from a clean clone of commit 2f77209 (the three mends of the relay and guardian,
before the own bench's new runs), with HOME unset and an empty build folder, 11:42 to 14:13 UTC. It is a
trial, not a release: the make exited 2 (SIGNOFF FAIL for the chip and three own checks failed). It ran on a new
machine, whose ``signoff`` reports version 1.6d.

Figures below are read from ``build/signoff/cbg_part.full/report.json``, ``build/signoff/cbg_chip.full/report.json``
and the make log of that run.

Partition
---------

SIGNOFF PASS cbg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults.

.. csv-table::
   :header: "Figure", "Release 2.0", "rel-2.1a"

   "Setup slack, slow (ns)","+0.176","+0.253"
   "Hold slack, fast (ns)","+0.090","+0.073"
   "Power, workload, typical (mW)","5.086","5.116"
   "Cells, first synthesis","8,514","8,554"

Chip
----

SIGNOFF FAIL cbg_chip: 27 passed; failed: drc, lvs, levels, record. Setup +0.656 ns, hold +0.055 ns (the chip's
sign-off figures).

- ``levels`` and ``lvs``: "no run of its own has judged this GDS" and "nothing shows that this macro is clean" for
  ``cbg_part``, although the partition's run had passed on the same GDS (its report's hash of
  ``build/cbg_part/final.gds`` equals the file's). The run's report lies in ``build/signoff/cbg_part.full``. With
  ``report`` set to that report in the chip's ``[[macro]]``, ``signoff run --only levels`` in the same clone passed
  (commit 49969fc). Whether lvs then passes was not run.
- ``power``: 12.254 mW for the chip. The report notes that the power of ``cbg_part`` is only what its Liberty and
  ``power.macro_mw`` state; release 2.0's 33.797 mW held the four partitions (4 x 5.086 mW and the top). The
  partitions' power is read from the partition run once ``levels`` finds it; that was not run.
- ``drc``: 4,096 markers of ``metal1_pin_Offgrid`` (features off the 5 nm drawing grid), the first at
  (2465.08, 1226.88) um in ``cbg_chip``; 3 of 4 items passed. Reading ``drc/back.lyrdb`` gives 1,024 markers in
  each partition instance, at coordinates such as x = 2465.079 and 1243.161 um, which are 1 nm off the grid.
  Taken back through each instance's placement and orientation (partition ``final.odb``, chip ``6_final.odb``),
  they lie at partition coordinates (856.28, 168.48) and (27.80, 168.48) um, inside the two kit SRAMs
  ``g_capture[*].u_capture.u_sram.u_macro`` (MX, at x 10.08 and 446.72 um, 191.34 um tall). The chip run lists
  the SRAM among its black boxes, and the partition's own run passed drc with the SRAM as a black box; inside a
  partition at the chip the SRAM's shapes were read. Release 2.0's chip passed drc with the same partition
  floorplan; this machine's ``signoff`` (1.6d) was not compared with that run's version. The kit's own
  ``RM_IHPSG13_1P_512x32_c2_bm_bist.gds``, read with KLayout, has 513 Metal1 pin shapes (8/2) with an edge off the
  5 nm grid (the first at x = 235.351 um, in its cell ``RM_IHPSG13_1P_BLDRV``), and two such SRAMs sit in each
  partition: the markers are the kit SRAM's own shapes, read where the SRAM lies inside a partition. That the
  marker positions match those shapes one by one was not checked.
- ``record``: five figures differ from release 2.0's row (cell area, excepted endpoints, power, first-synthesis
  cells 9,653 against 9,853, wire length); a release run with ``--record`` writes the new row.

Own checks
----------

Passed: fourstate at both levels, scan shift at both levels, flat timing, output window, IR sum, signal layers,
shift capture, channels (33 of 33), reset slack, and bench_trace on the RTL and on the final netlists. Failed:

- ``check_clocks``: SCK skew 0.501 ns at slow, limit 0.5 ns (release 2.0: 0.385 ns).
- ``check_floorplan_chip``: 52 differences between doc/pinout.rst (release 2.0's database) and this database, pads
  moved by 1 to 2 um with the new die; the other 12 checks passed.

What it decided
---------------

The mended RTL closes timing at both levels with margin, and the partition signs off. The chip needs the partition
report named (done), the off-grid markers inside the partitions' SRAMs settled, 1 ps more SCK skew margin, and a
pinout written from its own database before a release run. Trial rel-2.1b, from commit 49969fc, was started at 14:38 UTC and had not
finished when this record was written.
