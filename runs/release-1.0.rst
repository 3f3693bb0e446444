Release 1.0: make signoff from a clean checkout
================================================

The release run is one ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` in a fresh clone of
the repository, with a build folder that started empty. The partition's stages ran on 8 threads
(PART_CORES), the chip's on 6, and the chip's detailed route and both ECO passes on 8. The
partition's sign-off run used 6 cores beside the chip's flow, and the chip's 12.

The clone was made at commit 3ea9ba2 at 18:48 UTC. At 20:04, before the chip's ECO began, it
was moved forward to commit 987d0d5, whose only change is ``flow/chip/eco.tcl`` (a diode at every
gate of a net over the antenna ratio). Both ECO passes ran that script (each pass runs a copy
taken as it starts, and both copies equal the file of 987d0d5). Every earlier stage reads no file
that differs between the two commits, and the stages are redone by the content of their inputs,
so the build is the one that a clean checkout of 987d0d5 gives. The partition's sign-off run
reported its lock check not applicable, because the lock was not yet reachable from the clone's
folder. It was made reachable before the chip's sign-off run, which checked the lock and passed
it, and a lock-only run of the partition's configuration (``--only lock``) in the same clone
afterwards passed it too.

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cbg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Nothing was pending (signoff/pending was empty). The chip's run passed its lock check, the
partition level (``levels``: the partition's whole run of the same build says PASS) and its four
goals (frames lost 0, relay latency 6 cycles, restart frames lost 0, wake release 1,005 cycles).

Stages
------

.. csv-table::
   :header-rows: 1

   "Stage","Finished (UTC)","Result"
   "Synthesis, both levels","18:48","partition 10,150 cells, chip 11,432"
   "Partition to its views","19:02","the same figures as part-13"
   "Partition sign-off run","19:40","SIGNOFF PASS, setup +0.275 ns, hold +0.059 ns"
   "Chip floorplan to global route","19:09","overflow 0"
   "Chip detailed route, 8 threads","20:05","9,314 violations after the first pass, 4 after the last, as chip-26"
   "ECO, buffering pass","20:20","23 buffers in 20 nets, 2 cells resized"
   "ECO, finishing pass","21:22","14 drivers sized for slew and capacitance, 2 for setup (-0.347 to +0.220 ns); 2 antenna rounds (12 nets, 58 diodes; 2 nets, 10 diodes), 2 cleanup rounds; no antenna net left"
   "GDS with seal ring and fill","21:28",""
   "Chip sign-off run, 12 cores","22:13","SIGNOFF PASS"
   "Views, own checks and results","22:57","every own check but the two scan-shift checks passes"

The run took 4 hours 9 minutes in all. The partition gave part-13's figures (its sign-off slacks, power and
cell counts), and the chip gave chip-27's at every point compared up to its ECO's antenna rounds
(the router's violation count after each pass, the extracted slacks before and after each
repair, and the list of sized drivers).

The diode counts of the finishing pass's antenna rounds (58 and 10) are those of both of its steps, the repair of
the pins over the ratio and the diodes beside the other gates of the same nets: every later rebuild gives 23 + 35
and 3 + 7 (runs/release-1.1.rst). This run's build folder, logs and databases were not kept, so no digest of the release 1.0 database exists. Later
rebuilds are compared with this record's figures only (runs/release-1.1.rst).

Figures
-------

.. csv-table::
   :header-rows: 1

   "Figure","Partition","Chip"
   "Setup, func, slow","+0.275 ns (relay outputs)","+0.185 ns (``message_frame_id[2]`` to ``store_select[13]``)"
   "Setup, standby / shift, slow","-- / +7.498 ns","+1.570 / +0.799 ns (outputs included)"
   "Hold, fast: func / standby / shift","+0.059 ns / -- / +0.059 ns","+0.071 / +0.113 / +0.071 ns"
   "Slew, capacitance, fanout pins over","0","0"
   "Antenna nets","0","0"
   "Routing violations, LVS faults, DRC rules failing","0, 0, 0","0, 0, 0"
   "Static IR drop, VDD / VSS","0.040% / 0.039%","0.404% / 0.502%"
   "Power, workload, typical","19.6 mW","99.1 mW"
   "Die area","702,672 um²","7,415,453 um² (goal at most 7,416,000)"
   "Cells, first synthesis","10,150","11,432"
   "Lines / branches covered","94.9% / 95.1%","96.6% / 96.6%"
   "Mutants caught, all / control","26 of 30 / 18 of 20","26 of 30 / 17 of 20"
   "Testbench time, all runs","38.5 s","37.8 s"

Own checks
----------

.. csv-table::
   :header-rows: 1

   "Check (make target)","Result in the release run"
   "check_floorplan (``check-floorplan``)","PASS, 8 checks"
   "check_fourstate (``check-fourstate``), RTL and netlist","PASS, PASS"
   "check_scan_shift (``check-scan-part``)","FAIL: 2,211 of 2,723 bits unknown at scan_out; see below"
   "check_scan_shift (``check-scan-chip``)","FAIL: the four partition chains unknown at their pads; see below"
   "check_flat_timing","PASS, no negative slack at any corner or mode"
   "check_clocks","PASS: CLK_CORE 4.186 / 0.299 ns slow, 1.717 / 0.112 ns fast; SCK 2.091 / 0.450 ns; CLK_WAKE 2.323 / 0.207 ns"
   "check_output_window","PASS: 3.163 ns (fast) to 9.559 ns (slow), spread 1.561 / 0.913 ns"
   "check_ir_sum","PASS: 0.439% (VDD), 0.473% (VSS)"
   "check_floorplan_chip","PASS, 13 checks with the pinout"
   "check_signal_layers","PASS"
   "check_shift_capture","PASS, 2,630 SCE pins held at 1"
   "check_channels","PASS, 37 of 37 segments (78 and 83 wires for 90 beside the crossing)"
   "handoff (``chip-views``)","PASS, 19 files"
   "reset_slack (``reset-slack``)","PASS"
   "bench_trace (``bench-trace``, ``bench-trace-netlist``)","PASS on the RTL and on the final netlists (restart, resets, standby traced)"

Both scan-shift checks failed in the check's own netlist, not in the design. In the partition's
placed database, port buffering leaves ``up_valid``'s register net named ``scan_out`` while the
port itself moved to a buffer, and the netlist that the check writes joined the two into one
signal with two drivers. Probed in the same check on part-13's placed database, every register on
the chain held a known value at each sample (after reset and after 1,500 and 3,000 shifts), and
only scan_out went unknown. The route stage has renamed such a net since commit
cd2b570, which is why sign-off's structure, equivalence and gatesim checks pass on the final
netlist. Commit 66d287d makes the check's netlist do the same. Rerun from that commit on this
run's databases (``python3 scripts/check_scan_shift.py``, read only)::

    partition, build/cbg_part/4_place.odb
    scan: chain part: 2723 bits compared after 2714 cycles, 0 mismatches: PASS
    check_scan_shift: PASS

    chip, build/cbg_chip/4_place.odb with --part-database build/cbg_part/4_place.odb
    scan: chain core: 3237 bits compared after 2200 cycles, 0 mismatches: PASS
    scan: chain always_on: 5007 bits compared after 430 cycles, 0 mismatches: PASS
    scan: chain part0: 2723 bits compared after 2714 cycles, 0 mismatches: PASS
    scan: chain part1: 2723 bits compared after 2714 cycles, 0 mismatches: PASS
    scan: chain part2: 2723 bits compared after 2714 cycles, 0 mismatches: PASS
    scan: chain part3: 2723 bits compared after 2714 cycles, 0 mismatches: PASS
    check_scan_shift: PASS

The check still fails on ``tests/cases/cut_scan_chain.py`` (1,340 mismatches), as recorded in
"Ilvaite-CBG stop, restart and reset results".

What was skipped or failed
--------------------------

- ``check-scan-part`` and ``check-scan-chip`` failed in the run itself, for the cause above;
  the fixed check was rerun afterwards on the same databases. ``make signoff`` therefore ended
  with an error from its last line, after every target had run.
- The partition's sign-off run reported its lock check not applicable (see above); the
  lock-only run afterwards passed it.
- Nothing else was skipped. The checks that sign-off left not applicable are ``frozen`` and
  ``rebuilt`` (nothing is listed for them), ``faults`` (no planted fault is listed) and
  ``record``, which sign-off left out here as in chip-27's run, both made with ``--record``.

Found after the release
-----------------------

- MISO was not timed against its 20 ns budget in mode func. The 1.0 constraints bound the
  core-ready route with ``set_max_delay -to u_pads.u_pad_miso/c2p``, which makes the pad's input an
  endpoint and ends every path there, the SCK-launched shift data's too. A trial in OpenSTA on a
  two-register netlist with the same pad and constraints (``sta -no_splash -exit
  tests/cases/miso_bound/miso_bound.tcl``) shows it: with the bound at the pad's input the SCK
  path to the port gives "No paths found"; with the bound at the port the core-ready path is
  required at -12 ns, since the port's 20 ns output delay is subtracted; with the bound at the
  core-ready bit's own input pin the SCK path is timed against the 20 ns output delay (slack
  +75.17 ns in the trial). The 1.0 sign-off run passed with that path
  untimed. Release 1.1 closes it in its constraints patch (design review P18); the 1.0 constraints
  stay as they were, so that make rebuilds the 1.0 database.
