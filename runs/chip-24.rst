Run chip-24: test-control trees, shift constraints and the routed-database ECO
===============================================================================

chip-24 was built by ``make chip-gds`` in a build folder of its own, from the floorplan on,
with the scripts of commit 22faba3 and the ECO switch of commit 9c78adf
(``CHIP_ECO_REPAIR = 0``), against the part-10 partition. Its synthesized netlist is chip-23's,
since the RTL is unchanged. Placement, clock trees and global route ran on 4 to 6 threads,
the detailed route on 8 (1 hour 36 minutes, on a shared machine).

Changes since chip-23
---------------------

- The floorplan and grid carry the fixes made after chip-23: bond-pad supply ports kept
  (commit 8953144), pdngen's pad straps left off (968fa27) and pad straps on the 5 nm grid
  (56251be). The supply nets are no longer marked do-not-touch with the pad nets, since tie
  cells and fillers connect to them (``flow/chip/views.tcl``).
- Placement and the global-route repair lift the case analysis on TEST_MODE as well as on
  SCAN_EN, so that the test-mode net gets a buffer tree. In chip-23 the pad drove its 32
  loads directly (7.6 ns slew).
- Each partition's ``scan_out`` is buffered at its pin and the muxes in front of the four
  chain pads are ``sg13g2_mux2_2`` (``flow/chip/global_route.tcl``).
- ``sg13g2_buf_1`` is kept out of repair at the top, after the nine single-drive buffers in
  series on ``u_timebase.read_pointer[0]`` in chip-23.
- The shift constraints leave hold off the functional crossings between the SCK, CLK_CORE and
  CLK_WAKE trees, at the D pins of scan registers only. On chip-23's layout this cleared all
  51 shift hold misses in sign-off's slack check, and ``make check-shift-capture`` shows SCE
  at 1 on all 2,586 of those registers in shift mode (and fails in func mode, as it must).
- The route stage now ends with the routed database; extraction and the ECO stage follow
  (``flow/chip/extract.tcl``, ``flow/chip/eco.tcl``).

Stages
------

.. csv-table::
   :header-rows: 1

   "Stage (slow corner)","chip-23","chip-24"
   "Placement, setup / hold (ideal clocks)","+0.059 / -0.224 ns","+0.174 / -0.330 ns"
   "Clock trees, setup / hold","+0.064 / +0.050 ns","+0.063 / +0.046 ns"
   "Global route before repair, setup","-5.817 ns","-6.307 ns"
   "Global route after repair, setup / hold","+0.033 / +0.058 ns","+0.231 / +0.059 ns"
   "Wire overflow (three-dimensional router)","2,147 (1,573 nets)","1,868 (2,167 nets)"
   "Partition clk pins at the global route","2.638 to 2.641 ns","2.594 to 2.597 ns"
   "Detailed route, violations after each pass","9,575, 2,055, 1,789, 492 ... 80","11,020, 3,540, 3,102, 1,805 ... 278"
   "Antenna nets after the detailed route","77","75"
   "Extracted setup / hold (ECO stage report)","not extracted","-0.797 / +0.036 ns"

The detailed route converged more slowly than chip-23's and ended after twelve passes with
278 violations, every one within 40 um of the corner of ``u_part0`` at the crossing
(x 1,440 to 1,480 um, y 1,030 to 1,100 um). A box of 50 x 90 um beside that corner held
1,571 um² of cells in chip-23 and 2,317 um² in chip-24: more fanout buffers (now
``sg13g2_buf_2``), hold delay cells and five reset registers of ``u_clkrst`` landed there.
``flow/chip/route.tcl`` wrote its DRC report to ``reports/5_3_route_drc.rpt``::

    [INFO DRT-0199]   Number of violations = 278.
    209 violation type: Short
     69 violation type: Metal Spacing

Trials that decided something
-----------------------------

Each trial ran on a copy of the chip-24 build folder.

- **Gain-based buffering at placement.** ``repair_design -pre_placement`` before the normal
  repair gave the wide fanouts balanced ``sg13g2_buf_8`` trees, but interleaved them with the
  chains that global placement had kept (slack +0.021 ns). With the kept buffers dropped
  (``-keep_resize_below_overflow 0``) as well, setup repair strung nine ``rebuffer`` cells on
  the merge path and legalization moved cells up to 101 um, which left -0.521 ns. Both were
  dropped; with the kept chains and ``sg13g2_buf_1`` out of repair, placement read +0.174 ns.
- **No cells in the vertical channel beside the pins.** Placement blockages over the channel
  from the crossing to 20 um past the last partition pin, north and south, pushed the repair
  buffers and diodes elsewhere. The global route overflowed more (3,187 against 1,868) and the
  detailed route stood at 3,027 violations after four passes against chip-24's 1,805, so the
  trial was stopped and dropped.
- **ECO with repair.** On chip-23's routed database the ECO stage's extracted figures equal
  sign-off's (setup -1.245 ns on 8 endpoints, TNS -5.012 ns), and repair reached +0.075 ns.
  Rerouting the 891 touched nets took 11 minutes and left 22 violations; a second trial that
  also rerouted the nets of the router's violations left 237. An antenna round in the ECO
  (diodes on 82 nets) raised that to 688 after six passes and was taken out. On chip-24,
  repair reached +0.009 ns on the extracted routes (11 buffers, 17 cells resized), the
  incremental global route with the violating nets included ran over 15 minutes without
  ending, and without them the detailed route ended at 367 violations. The sign-off run on
  that database (stopped after its timing groups) read::

      fail setup/func/slow_1p08V_125C: -19.778 ns (at least 0), current_owner[0]$_DFFE_PN0P_/Q to rly_in_data$_DFF_PN1_/D; 20 of 5515 endpoints miss
      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _09019_/Y 1427 fF (at most 300), _09020_/Y 1424 fF (at most 300)

  The incremental global route had given the repaired nets of the merge path detours of over
  1.4 pF through the congested crossing. The ECO stage now repairs only when asked
  (``CHIP_ECO_REPAIR = 1``), and chip-24's final database is the routed one, filled.

Sign-off run
------------

The whole sign-off run (``signoff run signoff/cbg_chip.toml --record -j 12``, 51 minutes) ended
``SIGNOFF FAIL``, on one item only: the pending row for the partition level had nothing left
under it, since part-11 passes, and the row has been removed. Every other failing item is on
signoff/pending, so the verdict is OPEN with the current pending list. 23 checks pass, among
them grid, ir, power, clocks, crossings, equiv, gatesim, rtl, coverage and mutants.

::

    fail setup/func/slow_1p08V_125C: -0.79726 ns (at least 0), u_clkrst.g_part[1].active$_DFF_PN0_/Q to rly_in_data$_DFF_PN1_/D; 5 of 5515 endpoints miss, by 1.534 ns in all
    fail output_setup/shift/slow_1p08V_125C: -0.047897 ns (at least 0), u_part0/scan_out to TxD[0]; 1 of 34 endpoints miss
    fail nets: 75 nets break an antenna rule
    fail shorts: 110 shorts
    fail shorts: 6 shorts                                  (lvs)
    fail rule/M2.b: 22 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL cbg_chip (not signed off): 23 passed; failed: levels; open: routing, antenna, drc, lvs, slack, electrical

.. csv-table::
   :header-rows: 1

   "Item","chip-23","chip-24"
   "Setup, func, slow","-1.245 ns, 8 endpoints","-0.797 ns, 5 endpoints"
   "Hold, shift, slow / fast","-1.881 / -0.763 ns, 51 endpoints","+0.241 / +0.036 ns"
   "Hold, func, fast","+0.103 ns","+0.036 ns"
   "Shift output setup, TxD[0]","-0.405 ns","-0.048 ns"
   "Slew / capacitance pins, slow","77 / 7","11 / 3"
   "Clock pin slew, typical","309 ps (one pin)","141 ps"
   "Antenna nets","77","75"
   "Router violations / shorts","76 / 27","248 / 110"
   "LVS shorts","7 (one VDD-VSS)","6 (signal only)"
   "DRC rules failing","7 (crossing and pad straps)","5 (crossing only)"
   "Grid","IOVDD and IOVSS without feed","pass"
   "Static IR drop, chip / sum over both levels","0.38% / 0.35%","0.50% / 0.45% (VDD), 0.48% (VSS)"
   "Power","101.1 mW","101.0 mW"
   "Mutants, all / control","25 / 19 of 30 / 20","26 / 19 of 30 / 20"
   "Coverage, lines / branches","96.5% / 96.4%","96.6% / 96.5%"
   "Top cells","292,590 um² (14,725)","297,253 um² (14,708)"

Own checks on chip-24
---------------------

Each target of ``make own-checks``, run on the final database after the sign-off run:

- check_clocks: CLK_CORE insertion 4.556 ns and skew 0.542 ns at slow (1.881 and 0.290 ns at
  fast), CLK_WAKE 2.308 and 0.268 ns; SCK skew 0.530 ns misses its 0.5 ns target
  (``u_spi.miso_started`` at 2.300 ns, ``u_spi.received[6]`` at 1.770 ns). FAIL.
- check_output_window: every TxD/TxEN_N pin valid between 3.145 ns (fast) and 9.958 ns (slow),
  spread 1.908 ns at slow. PASS, where chip-23 missed the spread by 0.45 ns.
- check_flat_timing: the same 5 func setup endpoints, none across a partition boundary. FAIL.
- check_ir_sum: 0.450% (VDD) and 0.484% (VSS) over both levels. PASS.
- check_floorplan_chip, check_signal_layers and check_shift_capture (2,586 SCE pins at 1): PASS.

What is open
------------

The crossing decides the rest. Its routing leftovers give the routing, LVS and DRC items, and
a second look at the violation list shows spacing errors to the via stacks of the centre
channel's VDD stripe at x = 1,465 um, which runs through the crossing. The merge path needs
either the RTL change named in the README or an ECO whose reroutes keep to the old routes'
region. Neither was tried in this run.
