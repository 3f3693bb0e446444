Run eco-5: the fixes of eco-3 and eco-4, tried on eco-4's 1.0 build
=====================================================================

The ECO stage and everything after it were run again with the scripts of commit 6b49af9 on a copy of run eco-4's
build (release 1.0 rebuilt to GDS by commit 9aeedac, whose flow up to the 1.0 GDS is that of 6b49af9): ``make -o
build/cbg_chip/6_final.odb eco`` (8 threads), then ``make eco-signoff`` on 4 cores without ``--record``, then
``make chip-views eco-checks check-gds-layers``. A run of the sign-off command on a few checks only (``--only
frozen,grid,ir,slack,electrical,antenna,placement,goals,clocks``) was made first, to judge the fixes before the
whole run; it passed each of those checks but ``goals``, which lacks the bench's figures in such a run.

ECO stage
---------

.. csv-table::
   :header-rows: 1

   "Figure","eco-4","eco-5"
   "Address decode","beside the read-data registers, about (1249, 1869) um","(869.5, 1846.5) and (848.4, 1839.0) um, among the address registers"
   "Patch cells (without diodes)","34","34"
   "Diodes","14 (``quarantine[4]``, ``reg_address[7]``)","10 (``quarantine[4]``, ``eco_cr1_net_qevent``)"
   "Spare cells, groups","299, 23","299, 23"
   "Fillers removed / added","571 / 572","566 / 564"
   "Nets routed","152","152"
   "Added cells with supply pins off VDD or VSS","299 (not checked by the stage)","0 of 907 (checked by the stage)"

Routed length of the address nets that the decode reads, in um (1.0 chip, eco-4, eco-5), from the databases:
``reg_address[0]`` 164, 351, 291; ``[2]`` 287, 724, 291; ``[3]`` 308, 743, 311; ``[4]`` 237, 643, 245; ``[5]`` 270,
669, 273; ``[6]`` 507, 681, 496; ``[7]`` 398, 623, 402.

Sign-off run of the ECO'd chip
------------------------------

SIGNOFF FAIL, 31 checks passed; failed: record (no row for ``cbg_chip_eco`` in runs/signoff.csv, since the run was
made without ``--record``); not applicable: rebuilt, faults. ``frozen`` passed its 6 items (cells added 310, moved
0, removed 0, resized 0; the clock tree's except allows 24 changes), ``grid`` 11 of 11, ``ir`` 2 of 2, ``slack`` 57
of 57, ``goals`` 8 of 8.

.. csv-table::
   :header-rows: 1

   "Figure","eco-5"
   "Setup at slow, func / standby / shift","+0.106 / +1.570 / +0.799 ns"
   "Worst setup path, func, slow","``reg_address[6]`` to ``minislot[2]``, +0.106 ns (eco-4: ``reg_address[7]`` to ``minislot[2]``, -0.230 ns)"
   "Hold at fast, func / standby / shift","+0.071 / +0.112 / +0.071 ns"
   "MISO, func, slow, against its 20 ns budget","+17.803 ns, from ``u_spi.miso_started`` (SCK)"
   "Core-ready bound at ``_17261_/B``, 8 ns","+7.351 ns"
   "Power, typical","99.1 mW"
   "IR drop, chip share","6.02 mV, 0.502%"
   "Cell area","305,705 um²"
   "Coverage, mutants","sign-off's ``coverage`` and ``mutants`` passed (mutants 86.7%)"

Own checks
----------

``make chip-views``: PASS. ``check_fourstate`` (final netlists): PASS. ``check_scan_shift`` (final databases):
PASS, core chain 3,236 bits, always_on 5,007 bits, each partition 2,723 bits, 0 mismatches.
``check_flat_timing``: PASS. ``check_clocks``: PASS, with the 23 spare flops' tied clock pins counted apart.
``check_output_window``: PASS. ``check_ir_sum``: PASS. ``check_floorplan_chip``: PASS (13 checks).
``check_signal_layers``: PASS. ``check_shift_capture``: PASS (2,631 of 2,631 SCE pins at 1). ``check_channels``:
PASS (37 of 37). ``reset_slack``: PASS. ``check_gds_layers``: PASS, 25 of 58 layers differ, all allowed (the
front-end layers and fill of the added cells, Metal1 to Metal5 with their vias and fill, TEXT.drawing and
Recog.diode). The third make exited 0. The partition's ``check_floorplan`` was not run in this run.

What this run decided
---------------------

The fixes of commit 6b49af9 hold, and the release 1.1 run was started from that commit.
