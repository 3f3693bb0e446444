Runs chip-30 and chip-31: the first gated chip
==============================================

Both runs built the chip on part-20's views from the gated RTL (the top's sources of commit ac1ee90 without the
test-mode term of the register file's assertion, which changes no logic), with ``make PART_CORES=8 NUM_CORES=8``.
The top synthesized to 9,653 cells (11,407 for revision 3 with the same script) with 94 clock gates. The die follows
from the smaller partition: 2,879.04 x 2,506.14 um (7.215 mm²) against 2,928.0 x 2,532.6 um (7.415 mm²) in 1.2,
2.7% smaller and core-limited, with the north side 4.0 pad widths short of binding::

    floorplan: north side 24 pads need an edge of 2560.00 um, 4.0 pad widths to spare
    floorplan: core 2153.28 x 1780.38 um, die 2879.04 x 2506.14 um (7.22 mm2, core-limited), pad ring inner edge 30 um from the core

The full flow placed 17 spare groups (221 cells, 1.9% of the top's cells), 9 in the band and 8 in the south channel.
CTS placed 93 register gates at the median of their registers and delayed 5 gated leaves at their gates.

Chip-30: a detour at the crossing
---------------------------------

Chip-30 (flow of commit 38731e0) met setup after the tree (+0.861 ns, ideal wires), but its first global route
missed by 11.1 ns and its last by 2.7 ns, with a 9.06 ns edge at ``_11713_/B1``. The net between ``_11712_`` and
``_11713_`` joins two cells 200 um apart in the horizontal channel, and the router took it west along the channel,
round u_part2 and back through the south channel (guides from x = 381 to 1,461 um, y = 367 to 1,058 um). The router
needed 27 extra iterations to clear its overflow, against 17 for release 1.2, and the cells at the crossing were the
same as 1.2's in number and area. Trials of the first route alone, from chip-30's tree:

.. csv-table::
   :header-rows: 1

   "Global route","Setup after the first route (ns)"
   "as chip-30","-11.119"
   "10% more Metal3 and Metal5 in the horizontal channel","-8.585"
   "-critical_nets_percentage 10","-11.119"
   "-use_cugr","-2.385"
   "-resistance_aware","-0.051"

Commit 74a4773 routes resistance-aware.

Chip-31: routed and signed off
------------------------------

Chip-31 reran global route with that change on chip-30's tree: setup +0.456 ns and hold +0.040 ns after repair, no
overflow, and every channel segment within its track budget (the busiest, west of the crossing, 88 of 90). After
detailed route and extraction setup was +0.303 ns and hold +0.034 ns. The finishing pass then stopped::

    ERROR: 5_7_finish_guard_electrical_1.rpt names MISO, which is no pin

The 1.0 ns data limit also applies to the ports, so MISO reached the electrical report, and the guard skipped pad
pins but not ports. Commit 7a978c5 skips ports too, and the ECO passes ran again on the same route.

check_clocks on the final database, flat, with every register and SRAM clock pin:

.. csv-table::
   :header-rows: 1

   "Clock","Pins","Insertion slow (ns)","Skew slow / fast (ns)","Limits (ns)"
   "CLK_CORE","13,172 (10,683 behind 521 register gates)","4.665","0.433 / 0.184","6.0, 0.7"
   "SCK","208, none gated","2.152","0.442 / 0.185","3.5, 0.5"
   "CLK_WAKE","223, none gated","2.228","0.164 / 0.059","3.5, 0.5"
   "TxD/TxEN registers","32","4.379","0.042 / 0.025","spread 0.35"

Release 1.2 had 4.186 ns and 0.299 ns. The top's gated pins span 4.256 to 4.665 ns at slow and the partitions'
4.253 to 4.496 ns.

Power
-----

The sign-off's power check passed 6 of 6, on the locked workload at the typical corner in mode func. The chip takes
31.072 mW against 99.089 mW in release 1.2, each partition 5.047 mW (part-20) and the top's own cells 10.88 mW,
3.18 mW of it in the pads. ``python3 scripts/power_breakdown.py build/signoff/cbg_part.full
build/signoff/cbg_chip.full --breakdown-only`` gives:

.. csv-table:: Chip power by group (mW)
   :header-rows: 1

   "Group","Release 1.2","Chip-31"
   "Clock network (buffers, gates)","7.486","4.337"
   "Flop clock pins (internal)","9.613","3.209"
   "Sequential, the rest","0.075","0.090"
   "Combinational","0.062","0.065"
   "Macro (partitions and SRAMs)","78.675","20.190"
   "Pad","3.179","3.181"
   "Total","99.089","31.072"

.. csv-table:: Chip power by unit (mW)
   :header-rows: 1

   "Unit","Release 1.2","Chip-31"
   "u_part0 to u_part3","78.653","20.293"
   "u_timebase","9.470","3.886"
   "pad ring","3.180","3.182"
   "u_relay (not gated)","1.567","1.726"
   "u_clkrst","0.465","0.525"
   "u_schedule","2.305","0.438"
   "u_spi_bridge","1.340","0.351"
   "u_guardian","1.026","0.275"
   "u_regs","0.928","0.235"
   "u_wake (CLK_WAKE, not gated)","0.084","0.087"
   "u_spi (SCK, not gated)","0.071","0.075"

Sign-off
--------

``signoff run signoff/cbg_chip.toml`` on chip-31 (29 minutes on 8 threads) passed 23 checks, the power goal among
them (31.072 against at most 82.0 mW), and failed these:

- slack: hold in mode shift, -0.029 ns at fast (below). Setup: func +0.386, standby +2.614, shift +0.628 ns; hold
  func +0.056 ns.
- electrical: ``clkbuf_0_u_guardian.count_clk`` drives 16 (at most 8).
- clocks: SCAN_CLK port skew in shift, 1.592 ns at ``u_wake.settle_count[6]``.
- ir: the supply feed points of 1.2 lie on no wire of the smaller die (moved in commit ae40d1d).
- gatesim: the decoder's early-copy assertion in the scan run (off in test mode since commit b8393ec).
- mutants: only the stale tb/pending row; 27 of 30 with the own bench (25 by the locked bench alone).
- levels and record: the partition's run and runs/signoff.csv are older than the sources.

Chip-32, a clean build of commit f158f35 in a separate folder, stopped in placement with DPL-0033 (the detailed
placement check); it was not looked into further.

Open
----

- Hold in mode shift misses by 29 ps at the fast corner (8 ps at typical), from ``scan_lockup_always_on_clk_wake``
  into ``u_wake.g_branch[10].step[0]`` on SCD. The flow times and repairs mode func only, where that path does not
  exist.
- SCAN_CLK port skew in mode shift: ``u_wake.settle_count[6]`` is clocked at 3.311 ns against a mean of 4.902 ns
  (1.592 ns, at most 1.2).
- The fanout of ``clkbuf_0_u_guardian.count_clk`` (16) is split by commit 179f74b, tried on chip-31's placement
  only.
- The top's netlist changed with the test-mode term of commit ac1ee90 (9,861 cells), so the next chip build starts
  again from synthesis.
