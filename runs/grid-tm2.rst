grid-tm2a to grid-tm2c: the chip's TopMetal2 grid against the kit's TM2.bR
===========================================================================

Three trials of the chip's power grid stage, each ``make chip-synth part-place`` and then ``make
check-topmetal2-early`` on an empty build folder, 2026-12-26: the chip is built to its power grid around abstracts
of the placed partition, whose size and supply pins are those of the routed partition, and the grid stage's database
is streamed to GDS with the kit's pad and bond pad layouts (``flow/chip/grid_gds.py``); standard cells, SRAMs and
partitions hold no TopMetal2 and are left empty. The fill of the final GDS is not in these trials. grid-tm2a ran
commit a843992's flow with the check's files of this record's commit copied in (``flow/checks.mk``,
``flow/chip/grid_gds.py``, ``scripts/check_topmetal2_wide_space.py``).

The rule (the kit's TM2.bR): TopMetal2 lines stand at least 5.0 um apart where at least one of them is wider than
5.0 um and they run side by side for more than 50.0 um. ``scripts/check_topmetal2_wide_space.py`` measures it,
since the sign-off command's layout check does not report it and the kit's deck (``run_drc.py --table topmetal2``,
recommended rules on) reports no marker on the case ``wide_pair_4um`` of tests/cases/topmetal2_wide_space.py, two
8 um lines 4 um apart over 100 um, nor on grid-tm2a's grid GDS.

.. csv-table::
   :header: "Run", "Commit", "Grid", "TM2.bR markers"

   "grid-tm2a","a843992 (the grid of releases 2.1 and 2.2)","ring and strap pairs 4 um apart, TopMetal2 pad fingers 3 um","37: FAIL"
   "grid-tm2b","2d6469b","ring and strap pairs 5 um apart, TopMetal2 pad fingers 5 um","0: PASS"
   "grid-tm2c","779a56b","as grid-tm2b, with finger gaps closed where a strap of the net crosses them","0: PASS"

grid-tm2a's 37 markers (``build/checks/topmetal2_wide_space_grid.rpt``), first and last lines::

    TM2.bR at (1440.48, 348.88): space 4.000 um over a run of 2179.20 um
    TM2.bR at (1440.48, 388.88): space 4.000 um over a run of 2179.20 um
    TM2.bR at (1440.48, 448.88): space 4.000 um over a run of 2179.20 um
    ...
    TM2.bR at (329.44, 1196.38): space 3.000 um over a run of 58.88 um
    TM2.bR at (2551.04, 1196.38): space 3.000 um over a run of 57.92 um
    TM2.bR at (329.44, 1213.38): space 3.000 um over a run of 58.88 um
    TM2.bR at (2551.04, 1213.38): space 3.000 um over a run of 57.92 um
    ...
    TM2.bR at (321.69, 1316.33): space 3.000 um over a run of 50.38 um
    ...
    TM2.bR at (1440.48, 2157.26): space 4.000 um over a run of 2179.20 um

They are 32 gaps of 4 um between the core ring's two nets (south at y 348.88, north at 2157.26) and between the
two straps of each TopMetal2 pair (30), each running the core's width and centred on the die's centre line, and 5 gaps
of 3 um between TopMetal2 fingers of the west and east supply pads' straps, with runs of 50.4 to 58.9 um. Streamed by hand
without the pad layouts, the same grid gives 44 markers: the pads' own TopMetal2 shortens seven of the finger gaps
to 50 um or less.

grid-tm2b and grid-tm2c (``flow/chip/pdn.tcl`` of commits 2d6469b and 779a56b): the ring and every strap pair stand 5 um apart, and the
supply pads' TopMetal2 fingers 5 um apart (TopMetal1 fingers keep 3 um, since TopMetal1 has no such rule). The
eight sign-off feed points of signoff/cbg_chip.toml each still lie on a shape of their own net and layer, read by
hand from grid-tm2b's database.

grid-tm2b was judged on TM2.bR alone, and the kit's TopMetal2 table was not run on it until the sign-off command's drc
failed the whole run rel-2.3a (rel-2.3a.rst) on two TM2.b slits of 1.045 um: the west and east VDD pads' first
finger gap was crossed in part by a VDD strap. Run by hand on grid-tm2b's grid GDS, ``run_drc.py --table topmetal2
--no_feol`` reports the same two slits. grid-tm2c closes such a gap over the stretch where a shape of the net lies
across it (``bridge`` in ``flow/chip/pdn.tcl``; the grid stage's log names 1 gap at each west and east VDD pad, and
2 at each north and south VDD pad, where the ring crosses them); the kit's TopMetal2 table, run by hand on its grid
GDS, reports nothing.

A third trial, around the stand-in partition (``make chip-standin``, then the grid check with the stand-in's views)
on commit 2d6469b's grid, gave 2 markers: the grid stage drew a 4 um TopMetal2 bar over each stand-in's supply pins,
4.12 um from a strap, over 557 um. The stand-in's size and supply pins are not the partition's, so the CI target
``make check-topmetal2-early`` builds the grid around the placed partition's abstracts instead.
