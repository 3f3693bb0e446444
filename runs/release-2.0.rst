Release 2.0: make signoff from a clean checkout
================================================

The release run is one ``env -u HOME make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` in a fresh clone of commit
da8c66f, with an empty build folder and the lock reachable from the start. It started at 15:40:47 UTC and ended at
17:54:02 with exit status 0, after 2 hours 13 minutes. The partition's stages ran on 8 threads, the chip's on 6, its detailed route
and both ECO passes on 8, and the sign-off runs on 6 (partition) and 12 (chip). Four candidates before it were
stopped or failed; runs/release-2.0-candidates.rst gives each, and the commits that answered them.

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

signoff/pending and tb/pending are absent. The ``record`` check had nothing to compare, since runs/signoff.csv held
no row of release 2.0 before this run; the run wrote them. ``goals`` passed all its items at both levels, the power
goals among them: the partition takes 5.086 mW against at most 15.0, and the chip 33.797 mW against at most 82.0,
both on the locked workload at the typical corner in mode func. ``frozen`` and ``rebuilt`` have nothing to judge
in a new build.

The mutant and coverage bars hold with the project's own bench (tests/bench/, ``[[extra_bench]]``) beside the
locked one. Sign-off notes what the locked bench alone gives, which is what ``--release`` would judge: mutants 80.0%
(24 of 30) at the partition and 83.3% (25 of 30) at the chip, against a bar of 26 of 30; control mutants 95.0%
(partition). The survivors with both benches are the partition's 8 (``test_mode`` stuck at 0 in a reset
synchronizer's bypass), 16 and 19 (``u_checker.frame_startup`` and ``frame_slot_id`` never reset), and the chip's 3
(``u_spi_bridge.is_quarantine`` stuck at 0), 4 (``u_relay.pick`` stuck at 0 in ``last_part``'s logic) and 5
(``relay_active`` stuck at 0 in ``u_timebase.boundary_step``'s logic).

Before and after
----------------

Release 1.2's figures are from runs/release-1.2.rst and its power breakdown from runs/power-1.2.rst.

.. csv-table:: Partition (``cbg_part``)
   :header-rows: 1

   "Figure","Release 1.2","Release 2.0"
   "Power, workload, typical","19.633 mW","5.086 mW"
   "Setup, slow / hold, fast","+0.275 / +0.059 ns","+0.176 / +0.090 ns"
   "Shift hold, fast","+0.059 ns","+0.090 ns"
   "Clock latency / skew, slow","1.861 / 0.196 ns","1.962 / 0.212 ns"
   "Synthesized cells","10,150","8,514"
   "Cell area","284,654 um²","277,371 um²"
   "Die","1,062.24 x 661.50 um","1,037.76 x 646.38 um (-4.5% in area)"
   "Wire length","794,805 um","771,437 um"
   "Static IR drop","0.040%","0.044%"
   "Register bits behind a register gate","none","2,299 of 2,737, behind 105 gates (108 slgcp cells with the partition and SRAM gates)"
   "Spare cells","none","104 in 8 groups (0.9%)"
   "Lines / branches covered","94.9% / 95.1%","98.1% / 97.3%"

.. csv-table:: Chip (``cbg_chip``)
   :header-rows: 1

   "Figure","Release 1.2","Release 2.0"
   "Power, workload, typical","99.089 mW","33.797 mW"
   "Setup, slow: func / standby / shift","+0.087 / +1.570 / +0.799 ns","+0.517 / +2.278 / +0.581 ns"
   "Hold, fast: func / standby / shift","+0.072 / +0.112 / +0.072 ns","+0.054 / +0.121 / +0.054 ns"
   "Die","2,928.0 x 2,532.6 um (7.415 mm²)","2,879.04 x 2,506.14 um (7.215 mm², -2.7%)"
   "Cell area of the top","305,705 um²","314,436 um²"
   "Wire length","1,509,672 um","1,420,591 um"
   "Cells of the top's synthesis","11,399","9,853 (sign-off's count)"
   "Static IR drop, chip share, worst rail","0.502%","0.244%"
   "IR sum over both levels, VDD / VSS","0.439% / 0.473%","0.136% / 0.168%"
   "CLK_CORE insertion / skew, slow","4.186 / 0.299 ns","4.332 / 0.375 ns"
   "CLK_CORE insertion / skew, fast","1.717 / 0.112 ns","1.768 / 0.155 ns"
   "SCK skew, slow","0.450 ns","0.385 ns"
   "TxD/TxEN_N valid after OSC_IN, slow / fast","7.998 to 9.559 / 3.163 to 4.076 ns","8.106 to 10.037 / 3.193 to 4.234 ns"
   "TxD/TxEN_N spread, slow / fast","1.561 / 0.913 ns","1.931 / 1.041 ns"
   "Register clock gates of the top","1 (the chip gate)","93 register gates and the chip gate"
   "CLK_CORE clock pins behind a gate (both levels, flat)","none","10,683 of 13,172, behind 521 register gates"
   "Spare cells of the top","299 in 23 groups","234 in 18 groups (2.0%)"
   "Lines / branches covered","96.6% / 96.7%","97.9% / 97.6%"
   "Mutants caught, all / control (both benches)","26 of 30 / 17 of 20","27 of 30 / 16 of 20"

The TxD spread grew from 1.561 to 1.931 ns at slow, within its 2.0 ns limit, with TxD[13] earliest and TxD[0]
latest. The 2.0 figures of check_clocks and check_output_window come from the flat sessions of the own checks
below.

Power by group and unit
-----------------------

``python3 scripts/power_breakdown.py build/signoff/cbg_part.full build/signoff/cbg_chip.full --breakdown-only`` in
the release clone, against release 1.2's breakdown (runs/power-1.2.rst):

.. csv-table:: Partition power by group (mW)
   :header-rows: 1

   "Group","Release 1.2","Release 2.0"
   "Clock network (buffers, gates)","7.422","2.903"
   "Register clock pins (internal)","11.910","1.961"
   "Sequential, the rest","0.107","0.147"
   "Combinational","0.075","0.075"
   "Macro (SRAMs)","0.119","0.001"
   "Total","19.633","5.086"

.. csv-table:: Partition power by unit, copies added up (mW)
   :header-rows: 1

   "Unit","Copies","Release 1.2","Release 2.0"
   "u_fault_log","4","5.040","0.395"
   "u_capture","2","4.669","1.073"
   "u_decoder","4","3.214","1.188"
   "u_regs","1","3.198","0.768"
   "u_checker","4","2.784","0.820"
   "u_rx_front (not gated)","4","0.430","0.491"
   "u_txd_out (TxD registers not gated)","4","0.284","0.337"
   "u_clkrst","1","0.013","0.016"

.. csv-table:: Chip power by group (mW)
   :header-rows: 1

   "Group","Release 1.2","Release 2.0"
   "Clock network (buffers, gates)","7.486","6.900"
   "Register clock pins (internal)","9.613","3.209"
   "Sequential, the rest","0.075","0.093"
   "Combinational","0.062","0.069"
   "Macro (partitions and SRAMs)","78.675","20.346"
   "Pad","3.179","3.179"
   "Total","99.089","33.797"

.. csv-table:: Chip power by unit (mW)
   :header-rows: 1

   "Unit","Release 1.2","Release 2.0"
   "u_part0 to u_part3","78.653","20.454"
   "u_timebase","9.470","5.684"
   "pad ring","3.180","3.180"
   "u_relay (not gated)","1.567","2.059"
   "u_clkrst","0.465","0.588"
   "u_schedule","2.305","0.533"
   "u_spi_bridge","1.340","0.455"
   "u_guardian","1.026","0.339"
   "u_regs","0.928","0.332"
   "u_wake (CLK_WAKE, not gated)","0.084","0.086"
   "u_spi (SCK, not gated)","0.071","0.086"

The chip takes 2.7 mW more than the development run chip-31 (31.072 mW, runs/chip-30-31.rst), most of it in the top's
clock network (6.900 against 4.337 mW) and in u_timebase (5.684 against 3.886 mW). The cause was not analysed; the
goal holds with 48 mW to spare.

Data transitions
----------------

The repair stages hold data nets to 1.0 ns (doc/plan.rst, Release 2.0). After the last stage the flow's own
report reads, at the slow corner on its estimate: chip 1.021 ns at ``eco_load_06133/A``, one pin over 1.0 ns;
partition 1.312 ns at ``g_branch[0].u_txd_out.txen_n/D``, 25 pins over 1.0 ns. These are not sign-off limits
(``electrical`` passed against the Liberty and SDC limits at both levels), and they were not repaired further. On
the final chip with its slow extraction, the worst path through ``reg_address[6]`` (release 1.2's worst path, with
a 2.24 ns edge at an X1 NOR3) has no edge above 0.802 ns, and that NOR3 (``_08375_``) now switches in 0.287 ns.

Own checks on the 2.0 chip
--------------------------

.. csv-table::
   :header-rows: 1

   "Check","Result"
   "``make chip-views``","PASS (handoff)"
   "``check_floorplan`` (partition)","PASS: 2,737 scan registers, 108 clock gates, 8 spare flops, one chain"
   "``check_fourstate`` (RTL and synthesized netlists)","PASS, PASS"
   "``check_scan_shift`` (placed databases)","PASS: partition 2,746 bits; chip always_on 5,053 bits and each partition 2,746, 0 mismatches"
   "``check_flat_timing``","PASS, no negative slack at any corner or mode"
   "``check_clocks``","PASS: CLK_CORE 4.332 / 0.375 ns slow, 1.768 / 0.155 ns fast; SCK 1.985 / 0.385 ns; CLK_WAKE 2.271 / 0.189 ns"
   "``check_output_window``","PASS: 8.106 to 10.037 ns slow, 3.193 to 4.234 ns fast"
   "``check_ir_sum``","PASS: VDD 0.136%, VSS 0.168%"
   "``check_floorplan_chip``","PASS, 13 checks (partition utilization 55.9%, channels 22.68 to 29.76 um, 83 pads match doc/pinout.rst)"
   "``check_signal_layers``","PASS"
   "``check_shift_capture``","PASS, 2,642 of 2,642 SCE pins at 1"
   "``check_channels`` (routed wires)","PASS, 33 of 33"
   "``reset_slack``","PASS: every release meets recovery and removal at slow and fast"
   "``bench_trace`` (RTL)","PASS: restart, resets and standby traced, no frame lost at a restart, core ready 1,004.0 and 1,005.4 CLK_WAKE cycles after a wakeup by RxD pattern and by host frame"
   "``bench_trace`` (final netlists)","PASS, the same figures on the final netlists of both levels"

The chip stages
---------------

The repair on the global routes, with its setup margin of 1.5 ns, sized 51 gates up and added 59 buffers, and
reached +0.831 ns, bound by the SRAM read paths into ``u_schedule.capture``. The extraction of the routed database
read +0.467 ns; the ECO's buffering pass touched 282 nets and its extraction read +0.470 ns, and the sizing pass
added 17 antenna diodes on 16 nets. Antenna repair on the global routes placed diodes only, in five rounds. The
chip placed 18 spare groups (234 cells: 9 in the band, 9 in the south channel), 93 register gates at the median of
their registers, and delayed the gated leaves that ended early at their gates' clock inputs.

``make pinout PINOUT_RUN=release-2.0`` wrote doc/pinout.rst from the run's final database after the run.

Pictures
--------

``make chip-record-images IMAGE_RUN=release-2.0`` in the release clone drew the final chip from its DEF:
runs/images/release-2.0-routed.png (the whole die), release-2.0-small.png and release-2.0-crossing.png (the
crossing of the centre channels). The top's logic fills the band between the north SRAMs and the partitions, where
the rate-correction path of the candidates lies.
