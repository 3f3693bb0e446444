Run chip-25: the crossing cleared, the merge registered, the ECO on
=====================================================================

chip-25 was built by ``make chip-gds`` (6 threads, the detailed route on 8 and the ECO on 12)
from the floorplan on, against part-12's views, with the RTL of commit bc70792 (registered merge
controls, timebase table choice a cycle ahead) and the scripts of commits 66eaa4e (floorplan to
global route) and b19df8e (the ECO, with its repair on and one round of rerouting the router's
leftovers). Chip-24's sign-off failures came from one place: every partition top-side
pin, the merge, the up-bus concentrator, the clock trunk and a supply stripe's via stacks met at
the crossing of the two centre channels.

Cause
-----

Chip-24's global-route heat map (``runs/images/chip-24-congestion-centre.png``, from the
three-dimensional router, which the stage then used) shows the vertical channel between the
band and the crossing near or over capacity along its whole length, and the crossing over it.
Counted on chip-24's global routes (``make check-channels``)::

    check_channels: FAIL crossing: 0 partition pins, 15 cells, 53 supply shapes below TopMetal2 in (1449.12, 1047.06) to (1478.88, 1073.52) um
    check_channels: FAIL vertical north 1074 to 1168 um: 50 pins (at most 40), 117 wires for 84 tracks (Metal2 31/36, Metal4 85/47, TopMetal1 1/11)
    check_channels: FAIL vertical north 1168 to 1263 um: 60 pins (at most 40), 93 wires for 84 tracks (Metal2 32/36, Metal4 59/47, TopMetal1 2/11)
    check_channels: FAIL horizontal west 1353 to 1449 um: 0 pins (at most 40), 144 wires for 90 tracks (Metal3 66/44, Metal5 60/56)

Listing the nets at the vertical channel's middle showed that the north copies' band traffic
went down the channel to their pins at the crossing, and the south copies' came down it too.

Fix
---

- The partition's pins are split by destination (part-12): relay and clock on the south edge at
  the inner corner, band ports on the north edge at the inner end, chain ends beside branch 0.
  The north copies now meet the band across the band channel.
- The crossing has no rows, so no cells, rails or via stacks, and the centre stripe pair is cut
  there. The partition clock root stands just north of it.
- The merge group holds only the merge (30% fill, either side of the crossing). The rest of
  ``u_relay`` moved to a concentrator group in the band above the channel.
- The strips between the outermost band SRAMs and the core edge get a 40% soft blockage, and
  pads get no partition antenna cells.
- The global route uses the two-dimensional router again, and the detailed route starts only
  when its log shows no overflow.

Trials on abstract views
------------------------

Each trial ran on part-12's placed partition as an abstract, with the RTL of commit dbf537d,
through the global route. The figures are the three-dimensional router's.

.. csv-table::
   :header-rows: 1

   "Trial","Change","Wire overflow","Setup after repair (ns)","Finding"
   "1","pins split, crossing cleared, concentrator in the band","602","(MISO only)","crossing and vertical channel within budget; Metal4 over at the band's ends, beside the outermost SRAMs"
   "2","all regions at 30% fill","2,269","--","the wake groups grew up to the SRAM keep-outs and pushed band-end logic into the strips beside the SRAMs (415 and 443 cells)"
   "3","rows cut in those strips","6,106","-1.674","the logic spilled into the edge channels (about 200 cells each side), and 63 to 84 nets crossed the vertical channel"
   "4","wake groups at 45%, soft blockage on the strips","523","-0.153","the rest on Metal4 in the band"
   "4, two-dimensional router","same database","0 (32 s)","--","all overflow removed in 13 extra iterations"

The MISO figure of trial 1 (-17.9 ns) came from deleting the SDC line that bounds the MISO pad
input in mode func; the line was put back.

Stages
------

.. csv-table::
   :header-rows: 1

   "Stage (slow corner)","chip-24","chip-25"
   "Placement, setup / hold (ideal clocks)","+0.174 / -0.330 ns","-0.043 / -0.390 ns"
   "Clock trees, setup / hold","+0.063 / +0.046 ns","+0.108 / +0.039 ns"
   "Global route before / after repair, setup","-6.307 / +0.231 ns","-13.606 / -0.170 ns"
   "Global-route overflow before the detailed route","1,868 (three-dimensional router)","0 (two-dimensional router)"
   "check-channels on the global routes","crossing and 12 segments fail","36 of 37 pass (horizontal west beside the crossing: 105 nets for 90 tracks)"
   "Partition clk pins at the global route","2.594 to 2.597 ns","2.402 to 2.407 ns"
   "Detailed route, violations after each pass","11,020, 3,540 ... 278","9,171, 4,368, 3,630, 569, 453, 398, 252, 248, 167, 163, 71, 26"
   "Detailed route, time on 8 threads","1 h 36 min","1 h 22 min"
   "Antenna nets after the detailed route","75","18"
   "Extracted setup / hold before the ECO","-0.797 / +0.036 ns","-0.832 / +0.049 ns (31 endpoints, TNS -15.6 ns)"

The relay merge and the timebase's table registers no longer appear among the failing paths.
The extracted misses before the ECO were the concentrator's dispatch registers
(``sync_age``, ``resp_data``, ``resp_part``), which synthesis names without the ``u_relay``
prefix, so they stayed out of the concentrator group, and the guardian's ``pending`` and
``quarantine`` registers behind them (worst ``u_relay.age[0]`` to ``sync_age[2]``, with
``u_relay.age[0]`` driving 0.208 pF at 1.3 ns slew).

ECO
---

With the crossing cleared, the ECO stage's repair was run (``CHIP_ECO_REPAIR=1``)::

    [INFO RSZ-0038] Inserted 14 buffers in 18 nets.
    [INFO RSZ-0051] Resized 22 instances: 22 up, 0 up match, 0 down, 0 VT
        final |       0 |      22 |        0 |      0 |     3 |    +0.0% |    0.037 |        0.0 |        0.0 |      1 | u_guardian.pending\[0\]$_DFFE_PN0P_/D
    eco: 97 nets touched, 82 wires removed

The touched nets and the route's 26 leftover violations were routed again. The leftovers after
that all lie within 15 um of (413, 1918) um on Metal2, beside the TopMetal1 band stripe pair at
x 406 to 418 um and below the west end SRAM's pin-side keep-out, most of them spacing to the
stripes' via stacks (``srcs: net:_08359_ net:VSS``).

Sign-off run
------------

The whole sign-off run (``signoff run signoff/cbg_chip.toml --record -j 12``, 36 minutes) ended
``SIGNOFF FAIL`` with 23 checks passing, against part-12's views::

    OPEN  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.34194 ns (at least 0), fault_branch[0]$_DFFE_PN0P_/Q to u_guardian.pending[0]$_DFFE_PN0P_/D; 3 of 5581 endpoints miss, by 0.9083 ns in all
    OPEN  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_schedule.g_sram[1].u_sram.u_macro/A_DIN[19] 0.6131 ns (at most 0.5952)
    OPEN  antenna      0 of 1 items passed
            fail nets: 21 nets break an antenna rule: ... _03894_ on Metal4 at _16285_/B (ratio 242.09, at most 200.00) and 18 more
    OPEN  routing      4 of 6 items passed
            fail rules/Short/Metal2: 1 ...: VSS and _08359_ at 407.060 1920.240 um
    OPEN  lvs          23 of 24 items passed
            fail shorts: 1 shorts: VSS [_08579_/VSS (1831.44, 1060.29)] with _08359_ [_13255_/Y (407.52, 1918.35)]
    FAIL  clocks       12 of 15 items passed
            fail slew/func/typ_1p20V_25C: 202.76 ps (at most 150), u_clkrst.g_part[2].reset_request_n$_DFF_PN0_/CLK; 3 of 2615 pins over
            fail port_skew/shift/slow_1p08V_125C/SCAN_CLK: 1.4541 ns (at most 1.2), u_wake.settle_count[2]$_DFF_PN0_/CLK at 3.771, mean 5.225
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row cbg_chip:drc:*: remove the row
    SIGNOFF FAIL cbg_chip (not signed off): 23 passed; failed: drc, clocks; open: routing, antenna, lvs, slack, electrical

DRC is clean; its only failure was chip-24's pending row, now removed. The port skew in shift
mode comes from the new tester budget on the chain outputs: the always-on chain's last register
sits on the shorter CLK_WAKE tree. It is listed under ``[[timing.offset]]`` with that reason,
and a clocks-only run on the same layout (``--only clocks``) then passes port_skew. The clock
pin slew and the rest stand in signoff/pending.

.. csv-table::
   :header-rows: 1

   "Item","chip-24","chip-25"
   "Setup, func, slow","-0.797 ns, 5 endpoints (merge, timebase table)","-0.342 ns, 3 endpoints (u_guardian.pending)"
   "Setup, standby / shift, slow","pass / -0.048 ns (TxD[0] output)","+2.900 / +2.429 ns, shift outputs +0.811 ns"
   "Hold, fast: func / standby / shift","+0.036 / pass / +0.036 ns","+0.049 / +0.118 / +0.028 ns"
   "Slew / capacitance pins, slow","11 / 3","2 / 0"
   "Clock pin slew, typical","141 ps","203 ps (3 pins)"
   "Antenna nets","75","21"
   "Router violations / shorts (routing check)","248 / 110","1 / 1"
   "LVS shorts","6","1"
   "DRC rules failing","5","0"
   "Static IR drop, chip VDD / VSS","0.50%","0.444% / 0.526%"
   "Power, workload","101.0 mW","100.4 mW"
   "Mutants, all / control; lines / branches","26 / 19 of 30 / 20; 96.6% / 96.5%","26 / 17 of 30 / 20; 96.6% / 96.5%"
   "Die area","7,415,500 um²","7,415,500 um² (goal at most 7,416,000)"

Own checks on chip-25
---------------------

- check_clocks: CLK_CORE insertion 4.645 ns and skew 0.926 ns at slow, over the 0.7 ns
  target: the merge registers (``u_relay.merge_allowed``) are clocked at 4.645 ns, the band SRAMs
  at 3.719 ns. SCK 2.014 / 0.396 ns and CLK_WAKE 2.228 / 0.193 ns now pass. FAIL.
- check_output_window: every TxD/TxEN_N pin valid between 3.061 ns (fast) and 9.386 ns (slow),
  spread 1.564 ns at slow. PASS.
- check_flat_timing: the same 3 func setup endpoints, none across a partition boundary. FAIL.
- check_ir_sum: 0.446% (VDD) and 0.481% (VSS) over both levels. PASS.
- check_floorplan_chip (13 checks with the pinout, regenerated for chip-25), check_signal_layers
  and check_shift_capture (2,614 SCE pins at 1): PASS.
- check_channels: 36 of 37 segments; the horizontal channel's west segment beside the crossing
  carries 105 nets for 90 tracks. FAIL.

``make chip-views`` was not run on chip-25's build, because the ECO script changed after the
run (commit 474a1bd) and make would have rebuilt the final database. Its final extraction
(``extract.tcl`` on ``6_final.odb``) and its netlist step were run by hand into a scratch
folder: the netlist step found every driver with loads annotated from the new SPEF. The whole
target was tested on a copy of chip-24.

What is open
------------

- The guardian's ``pending`` registers behind the dispatch registers: the concentrator group
  should take ``sync_*``, ``resp_*`` and ``fault_*`` as well (their names lack the ``u_relay``
  prefix).
- The one short and the router's leftovers beside the west end SRAM: the band's TopMetal1
  stripe pair at x 406 to 418 um drops via stacks into the narrow strip below the SRAM's pin-side
  keep-out. The next floorplan keeps that strip's top rows free or moves the pair.
- The merge registers' clock arrives 0.9 ns after the band SRAMs': the top's tree reaches the
  horizontal channel down the vertical channel from the band.
- The partition's ``rly_ok`` and ``rly_stream`` output budget (see part-12).
