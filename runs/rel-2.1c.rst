Run rel-2.1c: the chip's sign-off before the partition's report, and a channel segment over its budget
=====================================================================================================

One ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` from a clean clone of commit 640d39c, HOME unset, with an
empty build folder, 16:59 to about 18:20 UTC. A run from commit 3afde63 had been started at 16:35 and was stopped
at 16:59, while its chip was at the detailed route, to take the own bench's new trials of 640d39c; it gave no
verdict. The make ended with an error (its signoff target failed).

Figures are read from the make log of the run and from ``build/signoff/*.full/report.json``. The locked bench alone
covers 97.9% of lines and 97.1% of branches at the partition, 97.9% and 97.5% at the chip.

Partition
---------

SIGNOFF PASS cbg_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record.

.. csv-table::
   :header: "Figure", "Release 2.0", "rel-2.1a", "rel-2.1c"

   "Setup slack, slow (ns)","+0.176","+0.253","+0.231"
   "Hold slack, fast (ns)","+0.090","+0.073","+0.079"
   "Power, workload, typical (mW)","5.086","5.116","5.165"
   "Cells, first synthesis","8,514","8,554","8,560"
   "Mutants caught","27 of 30","not read","27 of 30 (control 19 of 20)"
   "Line and branch coverage, own bench with the locked one","98.1%, 97.3%","not read","98.6%, 97.7%"

The survivors are 8 (the reset synchronizer's test-mode bypass), 18 and 22 (two checker registers left out of
reset). Mutant 21, the blanked idle count, is caught, by the own bench's ``blank_idle`` trials of commit 640d39c.

Chip
----

SIGNOFF FAIL cbg_chip: 24 passed; failed: power, ir, drc, lvs, levels, goals; not applicable: frozen, rebuilt,
faults, record. Setup +0.639 ns, hold +0.057 ns; mutants 27 of 30 (survivors 2, 3 and 4), coverage 98.1% lines and
97.7% branches.

Every failed check gives the same error: ``macro.report: there is no file build/signoff/cbg_part.full/report.json``,
and the power goal then had no figure. The make ran the two sign-off runs side by side (``make -k -j 2 signoff-part
chip-signoff``), and the chip's read the partition's report before the partition's run had written it. Commit
8dced5e starts the chip's sign-off once the partition's has ended.

Own checks
----------

Passed: handoff, check_floorplan, fourstate and scan shift at both levels, flat timing, check_clocks (SCK skew
passes; the figures are those of the next run, which rebuilt the same layout), output window,
check_floorplan_chip (13 checks, the pinout of commit 7a400bf included), signal layers, shift capture, reset slack,
and bench_trace on the RTL and on the netlists. Failed:

- ``check_ir_sum``: the chip's ir check ended in the error above and gave no drop figure.
- ``check_channels``: 32 of 33 segments pass. The horizontal centre channel's segment west of the crossing, 1,322 to
  1,426 um, carries 93 wires against a budget of 90 (90% of 100 tracks: Metal3 43 of 44, Metal5 50 of 56), on the
  global routes of ``5_2_grt.odb``. The same segment carried 90 in rel-2.1a, and 93 on rel-2.1b's database rebuilt
  from CTS with the inverter step.

The channel segment
-------------------

The nets that cross the segment's middle (x = 1,374 um) were listed from the global route guides of rel-2.1a and of
this run. Of the 93 here, most join cells of the merge group to each other: the merge region is the horizontal
channel centred on the crossing, filled to 30%, so it runs from about x = 1,050 to 1,830 um, and ``merge_allowed``,
``ok_previous``, the merge's logic and their reset, scan-enable and clock-leaf nets sit on both sides of the cut. The
rest are the eight ``rly_ok`` nets of ``u_part0`` and ``u_part2`` (pins at x = 1,394 to 1,403 um, loads at x = 1,115
to 1,165 um) and buffered nets from the band. The two runs share most of these nets; 20 or so differ, with other
repair buffers. No change was made for it in this session.

What it decided
---------------

The partition signs off with the mended RTL, and the own bench now catches mutant 21. The chip's sign-off must wait
for the partition's (commit 8dced5e). The horizontal channel's segment west of the crossing is at its track budget
and over it by three wires in this layout; it needs a change of the merge group's placement or of the global route
before a release.
