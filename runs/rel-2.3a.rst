rel-2.3a: TopMetal2 grid 5 um apart, the chip's drc fails on two TM2.b slits
=============================================================================

One ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` from a clean clone of commit 2d6469b, HOME unset, with an
empty build folder, 06:36 to 08:47 UTC (130 min 53 s; a CI run of commit aa94c1d ran beside it for 41 min), on a
machine whose ``signoff`` reports version 1.6d. Commit 2d6469b is release 2.2's design with the chip's power grid
changed (``flow/chip/pdn.tcl``): the core ring's two nets and each pair of TopMetal2 straps 5 um apart (4 um before),
and the supply pads' TopMetal2 fingers 5 um apart (3 um), for the kit's TM2.bR; it adds ``make check-topmetal2`` to
the own checks. The make exited 1, on the chip's sign-off run alone.

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL cbg_chip (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

    FAIL  drc          3 of 4 items passed, 1532 s
            fail rule/TM2.b: 2 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (341.88, 1291.36) in cbg_chip, (2539.08, 1291.36) in cbg_chip

The two markers are slits of 1.045 um between the first TopMetal2 finger of the west and east VDD pads' straps
(top edge at y 1290.835) and a VDD core strap (bottom edge at y 1291.88) that crosses the gap between that finger
and the next over the ring, from x 337.88 to 345.88 on the west. With fingers 3 um apart the finger had overlapped
the strap. Commit 779a56b fills such a gap over the stretch where a shape of the net crosses it (runs/grid-tm2.rst).

Figures
-------

From ``build/signoff/cbg_chip.full/report.json``: setup at slow func +0.735 ns, standby +2.359 ns, shift +0.579 ns;
hold at fast func +0.051 ns, standby +0.128 ns, shift +0.051 ns; power 34.143 mW on the workload at the typical
corner; static IR drop 0.232% at worst; 14,308 placed cells, 310,228 um² of cells. The partition's run equals
release 2.2's figures (setup +0.231 ns, hold +0.079 ns, 5.165 mW).

Every own check passed, ``check_topmetal2_wide_space`` among them (0 TM2.bR markers on ``6_final.gds``, 172
TopMetal2 polygons). Run by hand on the same GDS with the fill's TopMetal2 (134/22) added, the rule gives 0 markers
too.
