Runs eco-1 and eco-2: the CR-1 ECO on the 1.0 database, first trials
=====================================================================

Both runs applied ``make eco`` (``flow/eco/cr1.py``, 8 threads, detailed route with at most 8 passes) to the
release 1.0 chip's final database (the release 1.0 run's build), and then started ``make eco-signoff`` (the
sign-off command on ``signoff/cbg_chip_eco.toml``, 8 cores). Eco-1 ran an uncommitted earlier state of the stage's
scripts, whose new nets took the names of their gates; eco-2 ran the scripts of commit 4ac9996. The
machine that held both builds was replaced before eco-2's sign-off run ended, so its report was not kept and
nothing of it is claimed here. The constraints patch of both runs bounded the core-ready route at the MISO port,
which was later found not to serve (record release-1.1, and design review P18).

eco-1: a net and a cell of one name
-----------------------------------

The stage ran to its end. The sign-off run stopped on the netlist that it writes from the final database: the
stage had named the output net of each new gate after the gate (``eco_cr1_clear`` was both the AND gate of the
clear term and its output net), and a Verilog netlist cannot hold a net and an instance of the same name. Since
then every new net is ``eco_cr1_net_<kind>`` (``new_net`` in ``flow/eco/cr1.py``), and no net shares a cell's name.

eco-2: the stage's figures
--------------------------

The stage took about 12 minutes. Its log and ``reports/eco_summary.json`` gave:

.. csv-table::
   :header-rows: 1

   "Figure","eco-2"
   "Patch cells (``eco_cr1_*``), without diodes","34"
   "QEVENT register","1 (``u_regs.qevent$_DFFE_PN0P_``, ``sg13g2_sdfrbpq_1``)"
   "QEVENT clock","``clknet_leaf_39`` of the ``clk_core_regs`` tree, 2 sinks before"
   "QEVENT reset","a net of the core reset tree rooted at ``_17270_``"
   "QEVENT scan","core chain, after ``quarantine_previous[1]`` and before ``fault_threshold[0]``"
   "Spare cells","299 in 23 groups of 13 (12 groups in the band, 11 in the south channel)"
   "Fillers removed / added","571 / 572"
   "Nets routed","152"
   "Router violations after passes 1, 2, 3, last","591, 489, 434, 0"
   "Antenna rounds","1 (nets ``quarantine[4]`` and ``reg_address[7]``, 14 diodes); 0 nets over after it"

Neither the taps nor the spare groups needed a base cell to move: every new cell went into sites freed from
fillers (``reports/eco_cells.rpt`` and ``reports/eco_spare_cells.rpt`` list them with their sites). The west and
east edge channels hold no spare group: a TopMetal1 stripe pair runs down their middle and leaves 8.3 um of row on
either side, shorter than the group's 16.8 um scan flop, so their share went to the south channel.

What these runs decided
-----------------------

- New nets are named apart from the new cells.
- The stage's counts (571 fillers removed, no cell moved or resized) became the bounds of the ECO configuration's
  goals.
