Runs eco-3 and eco-4: release 1.1 candidates that failed
==========================================================

Both runs were ``make NUM_CORES=6 signoff`` in a fresh clone with an empty build folder and the lock reachable,
as a release run is made: release 1.0 rebuilt to GDS beside the partition's sign-off run, the CR-1 ECO
(``make eco``, 8 threads) and its sign-off run (``signoff/cbg_chip_eco.toml``, 12 cores), then the hand-off views
and the own checks on the ECO'd chip. Neither was run with ``SIGNOFF_RECORD=--record``, so the sign-off command's
``record`` check could not pass in either.

- eco-3: commit 3f0dbda, 2026-12-20, 2 h 23 min, exit 2. The machine that held its build was replaced before its
  sign-off reports were read, so only the lines of its log named below are known of it.
- eco-4: commit 9aeedac (the scripts of eco-3, with a fix to ``make bench-eco-released`` only), 2026-12-22,
  15:09 to 17:04, 1 h 54 min, exit 2. Its build and reports were read in full.

Both ECO stages gave the figures of eco-2 (``runs/eco-1-2.rst``): 34 patch cells, 14 diodes on ``quarantine[4]``
and ``reg_address[7]``, 299 spare cells in 23 groups, 571 fillers removed and 572 added, 152 nets routed, no net
over the antenna ratio. The stage took 5 minutes in eco-4.

Sign-off runs (eco-4)
---------------------

``cbg_part``: SIGNOFF PASS, 29 checks passed (not applicable: frozen, rebuilt, levels, goals, faults).

``cbg_chip_eco``: SIGNOFF FAIL, 27 checks passed; failed: frozen, grid, ir, slack, record. From the run's
listing::

    FAIL  frozen       5 of 6 items passed, 90 s
            fail listed: 2 frozen.except names that match no change: eco_cr1_*, FILLER_*
    FAIL  slack        56 of 57 items passed, 135 s
            fail setup/func/slow_1p08V_125C: -0.22974 ns (at least 0), reg_address[7]$_DFFE_PN0P_/Q to
            minislot[2]$_DFFE_PN1P_/D; 6 of 5660 endpoints miss, by 0.9286 ns in all
    FAIL  grid         10 of 11 items passed, 144 s
            fail pins: 598 supply pins are on no net of their kind (global_connect ties cells that were added
            late): spare_12_diode/VDD, spare_12_diode/VSS, spare_13_diode/VDD, spare_13_diode/VSS,
            spare_14_tie_0/VDD and 593 more
    ERROR ir           0 of 1 items passed, 452 s
            error run: the current of spare_12_diode, spare_13_diode, spare_14_tie_0 and 296 more cannot be
            counted, since their supply pins are on no supply net
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cbg_chip_eco: run once with --record, and commit it

Own checks on the ECO'd chip
----------------------------

.. csv-table::
   :header-rows: 1

   "Check","eco-3","eco-4"
   "``check_floorplan`` (partition)","PASS","PASS (8 checks)"
   "``check_fourstate`` (final netlists)","PASS","PASS"
   "``check_scan_shift`` (final databases)","PASS","PASS (always_on 5,007 bits, each partition 2,723)"
   "``check_flat_timing``","FAIL, 6 endpoints","FAIL, 6 endpoints (func, slow, setup, -0.230 ns at worst)"
   "``check_clocks``","FAIL, 2 misses","FAIL, 2 misses (23 clock pins see no clock, at slow and at fast)"
   "``check_output_window``","PASS","PASS"
   "``check_ir_sum``","FAIL (the chip's ir check gave no figure)","FAIL (the same)"
   "``check_floorplan_chip``","PASS (13 checks)","PASS (13 checks)"
   "``check_signal_layers``","PASS","PASS"
   "``check_shift_capture``","PASS (2,631 SCE pins)","PASS (2,631 of 2,631 SCE pins at 1)"
   "``check_channels`` (routed wires)","PASS (37 of 37)","PASS (37 of 37)"
   "``reset_slack``","PASS","PASS"
   "``check_gds_layers``","FAIL, TEXT.drawing and Recog.diode","FAIL, the same 2 of 58 layers"
   "``make chip-views``","not read","PASS (19 files)"

Causes
------

- Setup at ``reg_address[7]``: the stage put the address decode (``eco_cr1_address_hi``, a NOR4, and
  ``eco_cr1_address_023``, a NOR3) beside the read-data registers at about (1249, 1869) um, while the address
  registers stand between x = 595 and 950 um. Each address net read by the decode grew by 190 to 440 um of wire
  (``reg_address[7]`` from 398 to 623 um, with seven diodes from the antenna round), and the path from
  ``reg_address[7]`` to ``minislot[2]`` missed by 0.230 ns: ``reg_address[7]$_DFFE_PN0P_/Q`` drove 165.7 fF
  with a slew of 0.853 ns. ``check_flat_timing`` listed the same six endpoints.
- Supply pins: the spare cells are set dont_touch as they are created, and ``global_connect`` passes over
  dont_touch cells, so none of the 299 spare cells had VDD or VSS pins on a net. LVS and DRC passed, since the
  rails join by abutment in the layout.
- ``[frozen]``: the sign-off command counts neither an added cell nor a removed filler as a change of placement,
  and fails an except entry that matches none. Only the clock-tree entries matched (24 changes: the QEVENT
  register and the 23 spare flops).
- ``check_clocks``: the 23 clock pins without a clock are the spare flops' pins, tied low.
- ``check_ir_sum`` has no chip figure while sign-off's ir check errs.
- ``check_gds_layers``: TEXT.drawing and Recog.diode are drawn in the antenna diode cell ``sg13g2_antennanp``,
  which the ECO places (the patch's diodes and one per spare group), and the allowed list left them out.

What these runs decided
-----------------------

The fixes of commit 6b49af9, tried in run eco-5 (``runs/eco-5.rst``): the address decode stands among the
address registers, at the pin of the address nets nearest to all of them; the spare cells' supply pins are
joined before they are set dont_touch, and the stage fails if any added cell's supply pin is off VDD or VSS;
``[frozen]`` except names only the QEVENT register and the spare groups, and the goal on ``cells_removed`` is 0;
``check_clocks`` counts a clock pin tied to a tie cell as a spare register's, apart from the sinks; the GDS
comparison allows TEXT.drawing and Recog.diode.
