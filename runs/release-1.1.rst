Release 1.1: make signoff from a clean checkout
================================================

The release run is one ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` in a fresh clone of the repository at
commit 6b49af9, with a build folder that started empty and the lock reachable from the start. It rebuilt release
1.0 to the chip's GDS beside the partition's sign-off run, applied the CR-1 ECO (``make eco``, 8 threads), ran the
sign-off command on the ECO'd chip (``signoff/cbg_chip_eco.toml``, 12 cores), wrote the hand-off views and ran the
own checks on the ECO'd chip. The partition's stages ran on 8 threads (PART_CORES), the chip's on 6, and the chip's
detailed route and ECO passes on 8. It started at 17:06 UTC on 2026-12-22 and ended at 19:09 with exit status 0:
2 hours 3 minutes. Another job ran on the machine beside it (the ECO sign-off of run eco-5, then a CI run).

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cbg_chip_eco: 31 passed; not applicable: rebuilt, faults, record

Nothing was pending (signoff/pending was empty). Both runs passed their lock checks. ``record`` is not applicable
in a run with ``--record``, which writes the figures; the 18 rows of ``cbg_chip_eco`` in runs/signoff.csv come
from this run, and the partition's rows came out unchanged. The ECO's run passed ``frozen`` (ports, pins, outline,
placement and clock tree of the 1.0 database kept; cells added 310, moved 0, removed 0, resized 0; the clock
tree's except allows 24 changes, the QEVENT register and the 23 spare flops), its eight goals (frames lost 0,
relay latency 6 cycles, restart frames lost 0, wake release 1,005 cycles, cells moved, resized and removed 0),
``levels`` (the partition's run of the same build says PASS), ``equiv`` against the patched RTL's synthesis, and
the bench's 17 items with the directed ``qevent`` run.

Stages
------

.. csv-table::
   :header-rows: 1

   "Stage","Finished (UTC)","Result"
   "Synthesis, both levels","17:06","partition 10,152 cells, chip 11,440 (the flow's count)"
   "Partition to its views","17:16",""
   "Chip floorplan to the clock trees and global route","17:22",""
   "Partition sign-off run, 6 cores","17:43","SIGNOFF PASS, setup +0.275 ns, hold +0.059 ns"
   "Chip detailed route","17:50",""
   "1.0 ECO, buffering pass","17:57","23 buffers in 20 nets, 2 cells resized"
   "1.0 ECO, finishing pass","18:23","14 drivers sized, 2 antenna rounds (12 nets, 23 + 35 diodes; 2 nets, 3 + 7 diodes), 2 cleanup rounds"
   "1.0 GDS","18:24",""
   "Patched synthesis (``files.synth``)","18:24","11,455 cells (the flow's count; sign-off counts 11,447)"
   "CR-1 ECO stage","18:29","34 patch cells, 10 diodes, 299 spare cells in 23 groups, 566 fillers removed and 564 added, 152 nets routed, no net over the antenna ratio"
   "ECO GDS","18:30",""
   "ECO sign-off run, 12 cores","18:51","SIGNOFF PASS"
   "Views and own checks","19:09","every own check passes"

The rebuilt 1.0 chip followed release 1.0's record through the 1.0 ECO's buffering pass (23 buffers in 20 nets,
2 cells resized) and its sizing. This record first gave its antenna rounds as 35 and 7 diodes against release
1.0's 58 and 10, and took that for a difference of the router's results. It is not one. Each round of the
finishing pass puts diodes in two steps, and the log prints each count apart (build/cbg_chip/logs/5_7_finish.log):

::

    eco: antenna round 1 for 12 nets
    [INFO GRT-0015] Inserted 23 diodes.
    eco: 35 diodes beside the gates of 12 nets
    ...
    eco: antenna round 2 for 2 nets
    [INFO GRT-0015] Inserted 3 diodes.
    eco: 7 diodes beside the gates of 2 nets

Both steps together give release 1.0's counts exactly (23 + 35 = 58, 3 + 7 = 10), so its record counted both
steps, and this record only the second. Run chip-27,
before the second step existed, recorded the same 23 diodes on 12 nets for the first step. The figures that the
sign-off command gives for this build's 1.0 chip (``signoff run signoff/cbg_chip.toml --only placement,routing``
on the kept build, read afterwards) equal release 1.0's recorded ones at their recorded precision: cell area
301,391.8 um² (301,392), wire length 1,500,338.5 um (1.50034e+06), die 7,415,452.8 um². Release 1.0's own logs,
reports and database were not kept, so the diode sites of that run cannot be compared, and no digest of the release
1.0 database can be made. This run's build was kept on its machine after the run, and the base digest of release
1.2 (runs/release-1.2.rst) compares it with a later rebuild. The 1.0 chip's own sign-off run is not repeated in the
release run, and the ECO's sign-off judges the whole ECO'd chip.

ECO
---

The stage's report lists each new cell with its site. The address decode (``eco_cr1_address_hi``,
``sg13g2_nor4_2``, and ``eco_cr1_address_023``, ``sg13g2_nor3_2``) stands at (869.5, 1846.5) and
(848.4, 1839.0) um among the address registers. The QEVENT register ``u_regs.qevent$_DFFE_PN0P_``
(``sg13g2_sdfrbpq_1``) stands at (729.60, 1825.74) um, clocked from ``clknet_leaf_39_clk_core_regs`` (2 sinks
before), reset from ``net4461`` of the core reset tree (7 loads before), and joins the core chain after
``u_guardian.quarantine_previous[1]`` and before ``fault_threshold[0]``. The antenna round put 10 diodes on
``quarantine[4]`` and ``eco_cr1_net_qevent``.

.. csv-table:: Spare cells by region (build/cbg_chip_eco/reports/eco_spares.rpt)
   :header-rows: 1

   "Region","Groups","NAND2","NOR2","INV","AND2","OR2","MUX2","XOR2","Scan flop","Diode","Tie low","Total"
   "Band","12","12","12","24","12","12","12","12","12","12","36","156"
   "South channel","11","11","11","22","11","11","11","11","11","11","33","143"
   "All","23","23","23","46","23","23","23","23","23","23","69","299"

Picture of the ECO'd chip with the patch in red and the spare groups in blue (``make eco-image``, drawn from this
run's database), and the band around the patch:

.. image:: images/release-1.1-eco.png

.. image:: images/release-1.1-eco-band.png

Figures
-------

.. csv-table::
   :header-rows: 1

   "Figure","Partition","ECO'd chip"
   "Setup, func, slow","+0.275 ns","+0.106 ns (``reg_address[6]`` to ``minislot[2]``)"
   "Setup, standby / shift, slow","-- / +7.498 ns","+1.570 / +0.799 ns"
   "Hold, fast: func / standby / shift","+0.059 ns / -- / +0.059 ns","+0.071 / +0.112 / +0.071 ns"
   "MISO in mode func against its 20 ns budget","--","+17.803 ns slow, +23.154 ns fast (from ``u_spi.miso_started``, SCK)"
   "Core-ready bound in mode func (8 ns to ``_17261_/B``)","--","+7.351 ns slow"
   "Static IR drop","0.040%","0.502% (6.02 mV)"
   "Power, workload, typical","19.6 mW","99.1 mW"
   "Cell area","284,654 um²","305,705 um² (release 1.0: 301,392)"
   "Cells, first synthesis","10,150","11,447 (patched RTL; release 1.0: 11,432)"
   "Lines / branches covered","94.9% / 95.1%","96.6% / 96.6%"
   "Mutants caught, all / control","26 of 30 / 18 of 20","26 of 30 / 17 of 20"

The listing of mode func (``build/signoff/cbg_chip_eco.full/timing/func/slow_1p08V_125C/sta.tsv``) gives::

    slack  max  setup         0  7.350613   _17261_/B  core_ready$_DFF_PN0_/Q
    slack  max  output setup  1  17.802826  MISO       u_spi.miso_started$_DFF_NN0_/Q
    slack  min  output hold   1  57.676651  MISO       u_spi.miso_bit$_DFF_NN0_/Q

Own checks on the ECO'd chip
----------------------------

.. csv-table::
   :header-rows: 1

   "Check","Result"
   "``make chip-views`` (the ECO'd chip's views)","PASS, 19 files"
   "``check_floorplan`` (partition)","PASS, 8 checks"
   "``check_fourstate`` (final netlists)","PASS"
   "``check_scan_shift`` (final databases)","PASS: core chain 3,236 bits, always_on 5,007, each partition 2,723, 0 mismatches"
   "``check_flat_timing``","PASS: func setup +0.106 ns slow, hold +0.059 ns fast (inside a partition)"
   "``check_clocks``","PASS: CLK_CORE 4.186 ns and 0.299 ns slow, 1.717 ns and 0.112 ns fast (13,069 pins); SCK 2.091 and 0.450 ns; CLK_WAKE 2.329 and 0.212 ns; 23 spare clock pins tied"
   "``check_output_window``","PASS: 7.998 to 9.559 ns slow, 3.163 to 4.076 ns fast; spread 1.561 and 0.913 ns"
   "``check_ir_sum``","PASS: VDD 0.439%, VSS 0.473%"
   "``check_floorplan_chip``","PASS, 13 checks"
   "``check_signal_layers``","PASS"
   "``check_shift_capture``","PASS, 2,631 of 2,631 SCE pins at 1"
   "``check_channels`` (routed wires)","PASS, 37 of 37"
   "``reset_slack``","PASS"
   "``check_gds_layers``","PASS: 25 of 58 layers differ, all allowed"

The GDS comparison lists the layers that differ from the 1.0 GDS: Activ, GatPoly, Cont, pSD and NWell drawing,
Activ and GatPoly fill, Metal1 drawing, pin, text and fill, Metal2 to Metal5 drawing and fill, Via1 to Via4,
TEXT.drawing and Recog.diode. TopVia1, TopMetal1, TopVia2, TopMetal2 and every pad and SRAM layer are unchanged.
