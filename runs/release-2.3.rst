Release 2.3 (run rel-2.3b): the chip's TopMetal2 grid 5 um apart, SIGNOFF PASS at both levels, every own check passed
=====================================================================================================================

One ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` from a clean clone of commit 779a56b, HOME unset, with an
empty build folder, 08:38 to 10:22 UTC (104 min 16 s; a CI run of commit d24bdd9 ran beside it for 31 min), on a machine whose
``signoff`` reports version 1.6d. The make exited 0: both sign-off runs passed and every own check passed.

Commit 779a56b is release 2.2's design with the chip's power grid changed in ``flow/chip/pdn.tcl`` (commits 2d6469b
and 779a56b), for the kit's rule TM2.bR (TopMetal2 lines 5.0 um apart where one is wider than 5.0 um and they run
side by side for more than 50.0 um):

- the core ring's two nets stand 5 um apart (4 um before), on TopMetal1 and TopMetal2;
- the two 8 um straps of each TopMetal2 pair stand 5 um apart (4 um), at the same 60 um pitch;
- the supply pads' TopMetal2 fingers stand 5 um apart (3 um); TopMetal1 fingers keep 3 um;
- where a core strap or the ring of the same net crosses the gap between two fingers, the gap is filled over that
  stretch, so that no slit under TM2.b's 2 um is left (run rel-2.3a of commit 2d6469b failed on two such slits of
  1.045 um, rel-2.3a.rst).

The RTL, constraints, the partition and every other stage's script are those of release 2.2. The own check
``make check-topmetal2`` (``scripts/check_topmetal2_wide_space.py``) measures TM2.bR on the chip's GDS; the sign-off
command's layout check does not report the rule, and passed release 2.2's GDS with 37 such gaps.

Figures are read from ``build/signoff/cbg_part.full/report.json``, ``build/signoff/cbg_chip.full/report.json`` and
the make log. ``runs/signoff.csv`` is the run's ``--record`` output.

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The chip's drc, lvs, power, ir and levels read the partition as a signed-off black box from its report.

TopMetal2 spacing
-----------------

.. csv-table::
   :header: "Check", "Release 2.2 grid (grid-tm2a)", "Release 2.3 (rel-2.3b)"

   "TM2.bR markers, ``check_topmetal2_wide_space`` on the GDS","37 (on the grid stage's GDS with the pad layouts)","0 on ``6_final.gds`` (172 TopMetal2 polygons, 167 wide parts)"
   "Sign-off drc","passed (release 2.2, rel-2.2c)","passed, 3 of 3 items"
   "Kit's deck, ``run_drc.py --table topmetal2 --no_feol``, by hand","no marker","no marker on ``6_final.gds``"

The 37 gaps of release 2.2's grid: the ring's two nets on the south and north sides and the 30 TopMetal2 strap
pairs, each 4 um over the core's width (2,179 um), and 5 gaps of 3 um between TopMetal2 pad fingers over 50.4 to
58.9 um (runs/grid-tm2.rst). Run by hand on rel-2.3b's GDS with the fill's TopMetal2 (134/22) added to the drawn
layer, the rule gives 0 markers as well (10,229 fill shapes).

Figures against release 2.2
---------------------------

.. csv-table::
   :header: "Figure", "Release 2.2 (rel-2.2c)", "Release 2.3 (rel-2.3b)"

   "Partition setup, slow (ns)","+0.231","+0.231"
   "Partition hold, fast (ns)","+0.079","+0.079"
   "Partition power, workload, typical (mW)","5.165","5.165"
   "Chip setup at slow: func, standby, shift (ns)","+0.881, +2.405, +0.580","+0.735, +2.359, +0.579"
   "Chip hold at fast: func, standby, shift (ns)","+0.062, +0.127, +0.062","+0.051, +0.128, +0.051"
   "Chip power, workload, typical (mW)","34.141 (clock network 6.928)","34.143 (clock network 6.931)"
   "Die (um)","2,880.96 x 2,506.14","2,880.96 x 2,506.14 (7,220,089 um²)"
   "Chip placed cells, cell area (um²)","14,300, 310,277","14,308, 310,228"
   "Cells, first synthesis: partition, top","8,560, 9,629","8,560, 9,629"
   "Mutants caught: partition, chip","27, 27 of 30 (control 19 and 17 of 20)","27, 27 of 30 (control 19 and 17 of 20)"
   "Line and branch coverage: partition","98.6%, 97.7%","98.6%, 97.7%"
   "Line and branch coverage: chip","98.1%, 97.7%","98.1%, 97.7%"
   "Static IR drop: partition, chip (worst rail)","0.035%, 0.225%","0.035%, 0.232%"
   "CLK_CORE insertion / skew, slow (ns)","4.396 / 0.315","4.425 / 0.344"
   "CLK_CORE insertion / skew, fast (ns)","1.818 / 0.142","1.806 / 0.128"
   "SCK insertion / skew, slow (ns)","1.637 / 0.087","1.643 / 0.084"
   "CLK_WAKE insertion / skew, slow (ns)","2.245 / 0.181","2.226 / 0.174"
   "TxD/TxEN_N valid after OSC_IN (ns)","3.197 to 9.760","3.198 to 9.762"
   "TxD/TxEN_N spread, slow / fast (ns)","1.647 / 0.941","1.649 / 0.942"
   "IR sum over both levels, VDD / VSS","0.141% / 0.162%","0.143% / 0.168%"
   "Channel segments within budget, global routes","33 of 33","33 of 33"

The partition's figures equal release 2.2's: its inputs are unchanged. The chip is built again from the grid stage
on: the ring's outer net lies 1 um further out, with the rails' via stacks to it, and each VSS strap 1 um higher.
Its worst setup path is in mode shift (+0.579 ns), and its hold at fast in modes func and shift fell by 11 ps to
+0.051 ns; which change of the layout moved each figure was not analysed. rel-2.3a, of
commit 2d6469b, gave the same timing, power and cell figures as rel-2.3b: commit 779a56b adds TopMetal2 only, over
the ring, outside the core.

Own checks
----------

All passed: handoff, check_floorplan, fourstate and scan shift at both levels, flat timing, check_clocks, output
window, IR sum, check_floorplan_chip (13 checks, the pinout of doc/pinout.rst against the database included),
signal layers, shift capture (2,644 of 2,644 SCE pins), check_topmetal2 (0 markers), channels (33 of 33 on the
global routes; the routed-wire form was not run), reset slack, and bench_trace on the RTL and on the netlists.

The chip's mutant survivors are 2, 3 and 4, and in the control draw 90, 94 and 101; the partition's are 8, 18 and
22, and 109 in the control draw. The locked bench alone catches 76.7% of the partition's and 83.3% of the chip's
mutants, as the sign-off command notes.

Other figures read: the data-transition target of 1.0 ns is exceeded after the partition's last stage on 12 pins
(up to 1.083 ns), as in release 2.2, and after the chip's on none (0.982 ns at worst; release 2.2: 3 pins up to
1.050 ns), on the flow's estimate; the sign-off limits hold. Spare cells: 221 at the top in 17 groups (1.9% of
11,342 top cells) and 104 in the partition (0.9%).

Pictures: runs/images/rel-2.3b-routed.png, rel-2.3b-small.png and rel-2.3b-crossing.png
(``make chip-record-images IMAGE_RUN=rel-2.3b`` on the run's build).
