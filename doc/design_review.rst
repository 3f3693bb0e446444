Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every
finding below was shown with a failing case and has been fixed in the
specification. The covering test is named by its testbench run (``workload``,
``restart``, ``standby``, ``resets``, ``faults``, ``sync``, ``join``,
``spi``, ``scan``), by its make target or by its flow run (see the run records). Every
testbench run drives each RxD from a bus-driver model that echoes the star's
own TxD while TxEN_N is low. Where nothing covers a case yet, the table says
so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bus drivers echo the relayed frame on the RxD of the 15 driven
       branches. Each logs a masquerade, captures the echo and adds a sync
       deviation, so 16 values per sender overflow the midpoint.
     - High
     - Receive side blanked while TxEN_N is low and for BLANK_HOLDOFF
       cycles (reset 48) after it rises.
     - ``workload``: every branch sends in its own slot with the echo on all
       16 branches, no frame lost and no fault logged
   * - 2
     - Identical partitions cannot tell whether source or owner branch 5 is
       local, so all four mute local branch 1, or branch 5 is driven while
       it transmits.
     - Medium
     - ``part_id`` input, tied per instance.
     - ``workload``: every frame is scored on the other 15 branches, and the
       bus-driver model flags a TxEN_N fall while its own node transmits
   * - 3
     - With offset correction alone, a star 150 ppm off drifts 2.4 us per
       16 ms cycle. A late slot's TSS lands in the previous slot and a
       healthy node is charged with babbling.
     - High
     - Rate correction from each sender's even and odd deviations through
       the same midpoint, spread as single microticks.
     - ``join`` (star 200 ppm off the cluster, RATE_CORR against the drift),
       ``sync`` (corrections against the reference model's scenario) and
       the model tests
   * - 4
     - A host reading a 66-word frame over SPI is overtaken by the next
       handover and gets two frames mixed without notice.
     - Medium
     - Host lock per branch, handover counter, burst reads.
     - ``spi``: a locked slot is read twice in 66-word bursts while branch 5
       keeps sending maximum frames
   * - 5
     - A partition restarted mid-slot gets beats at flops still in reset,
       checks a frame against a half-received descriptor, logs a fault on a
       healthy owner and truncates the frame for 12 branches.
     - High
     - ``part_ready``, nothing sent before it, descriptor beats at fixed
       offsets, checker disarmed until a complete descriptor, ``rly_ok``
       reset to 0 and raised only at a TSS after channel idle.
     - ``restart``: five stops mid-frame and restarts at five phases of a
       slot, ``restart_frames_lost`` = 0, no fault logged for a healthy owner
   * - 6
     - An SPI write that wakes the chip or is cut by RST_N is posted into a
       core in reset and lost, a read returns stale data, and the host cannot
       tell.
     - High
     - Status byte during the command, and refusal of every word that
       reaches a core in reset or standby.
     - ``resets`` (writes across RST_N refused until ready, then accepted,
       an access in the first SCK cycle after CS_N) and ``standby`` (a write
       and a read in standby refused, the write not performed)
   * - 7
     - RST_N in standby either clocks the core from an unsettled oscillator
       or never wakes after power-up, depending on the sequencer's reset
       state.
     - Medium
     - The sequencer resets into the settling state, and the settle count
       lives in the wake domain.
     - ``standby`` (RST_N in standby, release between 990 and 1,100 cycles)
       and the power-up of every run (no release before the settle count)
   * - 8
     - Standby requested during a maximum frame, then a wakeup 20 us later:
       the wakeup is ignored, or the core is released about 1,980 cycles
       after detection.
     - Medium
     - Detectors armed from the request, and a detection before OSC_EN
       falls aborts the entry without the settle count.
     - ``standby``: wakeup 20 us after a request during a maximum frame,
       released without OSC_EN falling, ``wake_release_cycles`` within 1,100
   * - 9
     - The TxD and TxEN_N pads see 10 pF, above the Liberty capacitance
       limit at every corner, so all 32 fail the electrical check.
     - High
     - Outside pad pins held to the characterized table range with a written
       reason. The load stays 10 pF.
     - signoff electrical at the chip (run chip-22): the 34 pad pins that
       face the board are held to their tables' range. The check still fails
       on internal nets, listed in signoff/pending.
   * - 10
     - A partition of 1,080 x 730 um is at 50.7%, not 56%, and a 340 um band
       is at 71%.
     - Medium
     - Partition 1,080 x 660 um, band 400 um with 40 and 10 um SRAM halos.
     - ``make check-floorplan`` (utilization from the synthesized netlist,
       55.8% at FAULT_LOG_DEPTH 8, 56.1% in part-3 to part-6)
   * - 11
     - All band traffic of four partitions needs about 118 wires in one
       30 um channel segment of about 100 tracks.
     - Medium
     - Shared ``req_data``, up-bus concentrator at the centre, quarantine
       applied in the partitions, owner-only merge inputs. About 70 wires.
     - Channel counts after global route: 73 nets against 137 raw tracks
       between ``u_part0`` and ``u_part1`` in run chip-22, with Metal4 over
       its 62 tracks, so the segment still overflows (runs chip-17 to
       chip-22)
   * - 12
     - With 5% OCV the TxD outputs spread 2.14 ns against 2 ns.
     - Medium
     - OCV counted in the spread, 0.35 ns skew target on the 32 output
       registers, north pad nets buffered across the band.
     - ``check_output_window`` on the routed chip (run chip-22): 3.713 ns at
       slow and 2.292 ns at fast, not met
   * - 13
     - TopMetal2 straps run horizontally like the rails, so rows in the band
       and channels have no vertical supply path.
     - Medium
     - Vertical TopMetal1 stripes in the band and every channel, counted in
       the track budget.
     - ``check_power_grid`` in ``make chip-pdn``, and signoff ir at the chip
       with the eight supply pads as feed points: 0.70% (run chip-22)
   * - 14
     - An IR split of 1.0% and 2.0% meets the 3% limit exactly when both
       levels just meet their share.
     - Medium
     - 1.0% in the partition and 1.8% at the chip.
     - signoff ir: partition 0.044% (run part-10), chip 0.70% (run
       chip-22); ``check_ir_sum`` 0.40% per rail over both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The star joins a running cluster with no timebase of its own, so it
       has nothing to measure sync deviations against.
     - High
     - SYNC messages from every good sync or startup frame, also in startup
       mode. The first startup frame loads the timebase, two more cycles
       confirm it.
     - ``join`` (the cluster runs before the star leaves reset), ``sync`` and
       the model tests
   * - R2-2
     - A restart clears the partition's QUARANTINE register, so a
       quarantined branch is relayed again.
     - High
     - The guardian writes QUARANTINE after every ``part_ready``, and the
       partition stays disarmed until that write has arrived.
     - ``restart``: branch 5 is quarantined, then its partition is stopped
       and restarted twice under traffic. The partition's STATUS and
       QUARANTINE are read in the first transfer after the restart, and the
       wire is watched while the quarantined node sends its own frame and a
       babble in the symbol window. ``faults`` and ``spi`` as before.
   * - R2-3
     - Several partitions send up messages in the same cycle and the top
       loses some of them.
     - Medium
     - ``up_request`` and ``up_grant``, whole messages queued in the
       partition, read response first.
     - ``faults`` (all 16 branches babble on the same edge, and every
       branch's log entry and original-fault counter is read back) and
       ``join`` (sync messages from every partition, with host reads
       between). A read response in the same cycle is not directed.
   * - R2-4
     - A frame started before its slot is relayed from the middle once its
       branch becomes the owner.
     - Medium
     - A relay starts only on a rise of the owner's ``rly_ok``.
     - ``faults``: branch 1 starts its TSS 75 ns before its slot 3, in the
       empty slot 2, so its ``rly_ok`` is still up for a few cycles after
       it becomes the owner, until babbling is found in the first bit. The
       wire must stay idle, and one babbling fault with slot 2 or 3 is
       logged. A merge that starts on the level of ``rly_ok`` fails the run
       (``tests/cases/relay_start_on_level.patch``). The window is only
       about eight cycles and the plan does not fix where it falls, so the
       75 ns lead rests on the star's phase in this run. ``early`` covers
       the same-cycle rule in startup mode (lowest index wins, a rise one
       cycle earlier wins, a frame already running when a relay ends is
       not relayed) and fails for a merge that picks the highest index
       (``tests/cases/cbg_relay_highest_pick.patch``).
   * - R2-5
     - The relay end rule cuts the FES or the dynamic trailing sequence, so
       receivers see a broken frame end.
     - Medium
     - ``rly_ok`` falls at the second consecutive recessive bit after the
       frame body, so the FES and the whole DTS are relayed.
     - ``workload`` (a dynamic frame with its DTS and a symbol, each scored
       run for run on the other branches) and the model tests
   * - R2-6
     - A wakeup during standby entry, after the core has quiesced but before
       its reset, leaves the core quiesced and never released.
     - Medium
     - An aborted entry always asserts and then releases the core reset.
     - ``standby``: wakeup during the wait for the core to quiesce, and
       wakeups in HALT and in CLOSE, each by a pattern on RxD and by a host
       frame; OSC_EN must not fall and the core must restart from reset
       values.

Review of the release 1.1 plan
------------------------------

The plan for change request CR-1 (QEVENT in STATUS and CHIP_ID revision 2, see
the interface specification, Revision 2) as an ECO on the release 1.0 database
was reviewed in the same way. The ECO is ``make eco`` (``flow/eco/cr1.py``) and
its sign-off configuration ``signoff/cbg_chip_eco.toml``; the runs named below
are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Copying the whole fan-in cones of the changed registers from the
       resynthesized netlist needs 16 threshold compares for a set in the
       cycle of entry and the whole read mux for the two CHIP_ID bits, far
       more than a spare pool of about 2% holds, and a metal-only change is
       impossible on a base without spares.
     - High
     - The patch is the difference only, at the existing D nets: one gate
       in front of each of read-data bits 0 and 1 (cleared and set on a
       read of address 0x00) and 14 (QEVENT on a read of address 0x02),
       the decode of those two reads, the QEVENT register with an
       OR of 16 rise terms (``quarantine`` against ``quarantine_previous``,
       one cycle after the bit), its set and clear logic (set wins) and the
       write-decode term with the held ``access_data[16]``. New cells go in
       freed filler sites next to the register they feed, and spare groups
       are added in the same stage for later metal-only changes.
     - The ECO's report of new cells and their sites
       (``reports/eco_cells.rpt``); sign-off's ``equiv`` against the
       patched RTL's synthesis (``files.synth``) and ``rtl``; the bench run
       ``qevent``, which fails on the released RTL (``make
       bench-eco-released``); runs eco-2 and release-1.1
   * - 16
     - Antenna repair and the cleanup step of the 1.0 ECO put diodes into
       filled rows and move cells from under the stripes, so a base cell
       moves and ``[frozen]`` placement fails; rerouted neighbours change
       the clock trunks' timing.
     - High
     - No step moves, removes or resizes a base cell: no cleanup move,
       diodes only in sites that the ECO freed, only the touched nets
       rerouted. The registers that add clock pins (QEVENT and the spare
       flops) are listed under ``[frozen]`` except with the reason; the
       sign-off command counts no added cell or removed filler as a change
       of placement, and fails an except entry that matches no change. The
       configuration's goals bound ``cells_moved``, ``cells_resized`` and
       ``cells_removed`` (which leaves fillers out) to 0, and the stage
       reports the fillers that it removes. Timing is read again by the
       sign-off run on the ECO's own extraction.
     - ``frozen`` and ``goals`` in the ECO's sign-off run (release-1.1)
   * - 17
     - The new register hung on the nearest clock or reset net: a ninth
       sink on a leaf that the tree builder filled to 8 breaks the fanout
       limit, and a trunk net near the centre clocks it about 1.7 ns ahead
       of the guardian and the registers.
     - Medium
     - The script takes the nearest ``clk_core_regs`` leaf net with room
       under the fanout limit of 8 and the reset from a net of the core
       reset tree, and reports both.
     - ``clocks``, ``electrical`` and ``slack`` (recovery and removal) in
       the ECO's sign-off run; ``make eco-checks`` (``reset-slack`` and
       ``check-clocks`` on the ECO database) in release-1.1
   * - 18
     - A hand edit of the new register's scan pins (SCD moved, SCE left
       tied) breaks the core chain from that point, and nothing sees it:
       the scan check reads the placed base and equivalence holds SCAN_EN
       and TEST_MODE at 0.
     - Medium
     - The register joins the core chain between its two nearest chain
       neighbours, with the chain's own SCE net. The scan shift check runs
       on the ECO's final database, which tells the spare registers (inputs
       tied, output open) from registers missing from a chain.
     - ``make eco-checks`` (``check-scan-chip`` on the ECO's final
       database, with ``tests/cases/spare_group.py`` as its failing case) in
       release-1.1
   * - 19
     - Keeping 1.0 copies of modules beside the new RTL makes the base
       synthesize and sign off against the wrong RTL, and a release run
       that also signs off the base runs past six hours.
     - Medium
     - rtl/, constraints/, the 1.0 flow and ``signoff/cbg_chip.toml`` are
       unchanged; every change of CR-1 is a patch in eco/ that make applies
       to a copy in build/eco; the ECO has its own configuration with the
       chip's locked limits; the release run signs off the partition and the
       ECO'd chip only.
     - The release 1.1 run (runs/release-1.1.rst)

Review of the release 1.2 plan
------------------------------

The plan for change request CR-2 (STATUS[14] write one to clear and CHIP_ID
revision 3, see the interface specification, Revision 3) as a metal-only ECO
on the release 1.1 database was reviewed in the same way. The ECO is ``make
eco2`` (``flow/eco2/cr2.py``), its sign-off configuration
``signoff/cbg_chip_eco2.toml``, and the base that it keeps is compared with
its committed digest by ``make check-base`` (``flow/base.mk``). These
stages run at commit 4394723; unchanged copies stand in eco/, outside the
build and CI.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - ``[frozen]`` ``layers`` naming the layers that the ECO changes
       (Metal1 to Metal5, Via1 to Via4): the command compares what
       ``layers`` names with the start, so the first new wire fails it,
       while TopMetal1 and TopMetal2, which must not change, go unchecked.
     - High
     - ``layers`` names TopVia1, TopMetal1, TopVia2 and TopMetal2. The
       routing layers stay out of it, ``base_layers`` keeps every cell and
       filler in its place, and the GDS comparison of 1.2 against 1.1
       allows Metal1 to Metal5 and Via1 to Via4 only, so every front-end
       layer is guarded.
     - ``frozen`` in the sign-off run of ``cbg_chip_eco2``;
       ``make check-gds-layers-eco2``, which fails on a copy with one Activ
       square more (``tests/cases/gds_base_layer_change.py``); release-1.2
   * - 21
     - A digest of each release that make enforces: release 1.0's database
       was never kept, so it has none, and if removing a cause of difference
       changes the rebuilt 1.1, the rebuild differs from 1.1's digest by
       construction and ``make signoff`` can never finish. Both release runs
       used the same command, so the cause may lie in the installed tools.
     - High
     - Make enforces the digest of the base that 1.2 is built on
       (``runs/base-1.2.json``), made by a recorded run on a recorded
       machine, with the versions of OpenROAD, Yosys and KLayout and the
       kit's content, compared versions first. GDS layers are hashed by
       geometry, not as files. The release 1.0 and 1.1 records say that
       their databases were not kept. The 1.1 release run's kept build is
       compared and reported, not enforced.
     - ``make check-base``, which fails on a chip database with one cell
       moved by a site (``tests/cases/base_moved_cell.py``); the release
       1.2 record
   * - 22
     - The router's repair passes rip up the nets at each violation, not
       only the touched ones (591 violations after the CR-1 route's first
       pass). In eco-4, 225 um more wire on ``reg_address[7]`` took the worst
       path from +0.185 to -0.230 ns. The 1.2 taps sit among the address
       registers, beside ``reg_address[6]`` at +0.106 ns, and a rerouted
       neighbour also breaks the ``nets_rerouted`` goal.
     - Medium
     - Every net that the change does not touch is made special for the
       route, with its own shapes as special wires, and its wire is attached
       again unchanged afterwards. A tapped net keeps its wire and gains a
       branch, routed from a pin cut into its nearest segment. The stage
       compares every net's routing statements before and after and stops
       if a net that it did not touch changed. The decode is built in the
       spare group beside QEVENT, away from the ``reg_address`` nets, which
       gain no load.
     - The stage's report of changed nets (``reports/eco2_nets.rpt``); the
       ``nets_rerouted`` goal and setup in the sign-off run of
       ``cbg_chip_eco2``; release-1.2
   * - 23
     - CR-2 patches placed in eco/ beside CR-1's: the 1.1 rules apply every
       ``eco/*.patch`` to build/eco, which ``cbg_chip_eco.toml`` and its
       synthesis read, so the 1.1 equivalence fails at
       ``reg_read_data[0]`` and ``u_regs.qevent``, and CI's ECO bench tests
       revision 3 under the 1.1 configuration.
     - Medium
     - CR-2's patches live in eco/cr2/, which the 1.1 rules never read. The
       1.2 rules apply CR-1's and then CR-2's to build/eco2, which
       ``cbg_chip_eco2.toml`` reads. ``make signoff`` runs the 1.2 sign-off
       in place of the 1.1 one.
     - CI's 1.1 and 1.2 bench runs (``bench-eco``, ``bench-eco2``,
       ``bench-eco-released``, ``bench-eco2-released``); equivalence in
       the sign-off run of ``cbg_chip_eco2``
   * - 24
     - Antenna repair with no new cell: the STATUS write term needs a long
       net to QEVENT's clear logic, the shape of ``eco_cr1_net_qevent``,
       which took diodes in 1.1. Base nets that gain a load and are rerouted
       whole repeat the 1.1 cases, and one diode at the failing gate moved
       the miss to another gate of the same net in chip-27.
     - Medium
     - Base nets keep their wires and only the new branch is routed. The
       long branches rise to Metal4 and Metal5, and the stage runs
       ``check_antennas`` and stops with the list of nets over the ratio. A
       miss would be repaired by a layer change near the gate or by the
       group's own diode (``spare_01_diode``), never by a new cell, or stay
       pending with its attempts.
     - The antenna check in the ECO stage and ``antenna`` in the sign-off
       run of ``cbg_chip_eco2`` (no net over the ratio); release-1.2

Review of the release 2.0 plan
------------------------------

The plan for release 2.0 (register clock gating, built again from RTL with the
function of revision 3) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The chip meets 0.7 ns of CLK_CORE skew only through the CTS step that
       delays the top's early leaves (0.827 ns before it in chip-17 to 22,
       0.299 ns in 1.2), and that step skips every leaf whose driver is not a
       buffer. With about 85% of the top's registers behind a clock gate one
       level above them, the early band leaves stay about 0.8 ns ahead of
       the partition registers.
     - High
     - The leaf step treats a gate-driven leaf as a leaf and delays it at
       the gate's clock input, so the gate and its group move together. Its
       log lists the gated leaves it delayed.
     - ``check_clocks`` on the routed 2.0 chip at slow and fast, over every
       register and SRAM clock pin (chip-31: CLK_CORE skew 0.433 ns slow,
       0.184 ns fast, 10,683 of 13,172 pins gated; release 2.0 run: 0.375 ns
       slow, 0.155 ns fast); the CTS log lists each
       gated leaf delayed at its gate; ``tests/cases/late_gated_group.py``
       must fail
   * - 26
     - The partition's scan stitcher, run after global placement, stops when
       the chain's registers hang on more than one clock net. Each gated
       group hangs on its own gate's output, so the chain is never built and
       the partition build stops there, in CI too.
     - High
     - One chain per partition across the gated branches of its one tree.
       The stitcher traces each register's clock through the register gates
       to the partition gate. Gates are open in shift, so no lockup latch is
       needed, and shift hold is timed.
     - Partition build through the stitch step (CI, part-20: one chain of
       2,737 registers behind 105 gates); ``tests/cases/foreign_clock.py``
       must stop the stitcher; scan shift simulation on the 2.0 placed
       databases (release 2.0 run: 0 mismatches on every chain); shift hold
       at the fast corner in the sign-off runs (release 2.0 run: partition
       +0.090 ns, chip +0.054 ns)
   * - 27
     - An early-registered enable checked by a testbench assertion: the
       locked testbench drives and reads only the chip's pins, and an early
       copy with the wrong reset value disagrees with the load condition in
       the first cycle after a restart, unseen.
     - High
     - The equality is an assertion inside the unit's RTL, and every unit
       with an early copy has the equivalence proof, bounded from reset
       through a partition restart at least.
     - ``make check-gating-faults``: a patch that inverts an early copy's
       reset value makes the unit's proof fail, for the decoder, the
       partition register file and the top register file. Each unit's proof
       fails on the RTL assertion alone and on the outputs alone.
   * - 28
     - Gating SCK registers: ``shift_in``, ``tx_shift`` and ``bit_count``
       load on every SCK rise, and the rest save a few microwatts, while SCK
       skew (0.450 ns against 0.5 ns in 1.2) has no room for another tree
       level.
     - Medium
     - The SCK and CLK_WAKE domains stay ungated. Only CLK_CORE groups are
       gated at the top.
     - ``check_clocks`` on chip-31 and on the release 2.0 chip finds no
       gated clock pin on SCK (208 pins) or CLK_WAKE (223 pins); SCK skew
       0.442 ns (chip-31) and 0.385 ns (release 2.0) at slow

Findings from the implementation
--------------------------------

These faults were found while the RTL and the flow were built, and each fix
went into the specification or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 33 9 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The placer pulls the TxD and TxEN_N registers halfway towards the
       relay inputs, and ``txd[2]`` misses setup by 1.193 ns (run part-1).
     - Medium
     - Every register that drives an output port, or takes an input port
       alone, is fixed next to its pin before placement.
     - ``make check-floorplan`` (pad registers within 40 um of their pin),
       runs part-2 to part-6
   * - P2
     - A reset-to-1 output register gets an inverter on this kit, and a
       ``sg13g2_buf_1`` port buffer drives the pad load. TxEN_N misses by
       0.571 ns (run part-2).
     - Medium
     - ``sg13g2_buf_4`` port buffers and a 1.5 ns budget to the pin, derived
       from the chip output window.
     - ``make part-place``, runs part-2 to part-6
   * - P3
     - The scan enable is held constant by the function constraints, so it
       stays unbuffered (30.8 ns slew on every SCE pin), and one tie cell
       feeds every tied pin. At the chip the two nets cause most of 5,562
       overflowing gcells (runs part-4, chip-4).
     - Medium
     - The case analysis on the scan enable is lifted during
       ``repair_design``, and tie fanout is repaired before placement.
     - ``make part-place`` electrical report, ``make chip-channels``
   * - P4
     - The host wake took CS_N straight into CLK_WAKE. CS_N carries the SPI
       input budget, so that crossing misses the 8 ns bound by about 33 ns
       by construction (runs chip-3, chip-6).
     - High
     - The host wake is a frame with at least one SCK rise, seen through a
       register that toggles at the first SCK rise of each frame.
     - ``make early-chip`` and ``make chip-early`` (crossings), ``standby``
       (wake by an SPI frame)
   * - P5
     - ``part_ready`` leaves the partition late and passes about 18 levels of
       the merge into ``rly_in_data``, -0.48 ns after repair (run chip-6).
     - Medium
     - A registered ``part_active`` mask, one cycle after ``part_ready``.
     - ``make chip-place`` (runs chip-7 to chip-12), ``restart``
   * - P6
     - The merge cells spread along the vertical channel at 30% density,
       -0.719 ns on ``rly_in_data`` (run chip-8).
     - Medium
     - 60% placement density over 200 um at the crossing, with timing-driven
       global placement.
     - ``make chip-place`` (runs chip-10 and chip-12)
   * - P7
     - A burst read fetches one word beyond its end, so a read of INFO also
       read STATUS, and an overflow flag cleared by reading was lost.
     - Medium
     - STATUS[3] is cleared by writing 1, and no register is cleared by a
       read.
     - Not yet covered
   * - P8
     - The partition timing model of an unrouted partition carried 29 ns of
       clock insertion (run chip-1).
     - Medium
     - The abstract is written after a trial clock tree built in memory.
     - ``make chip-part-abstracts``
   * - P9
     - The core supply ring is not joined to the VDD and VSS pads, and
       ``check_power_grid -dont_require_terminals`` hid it (run chip-12).
     - High
     - Straps from the pads' supply bars to the core ring
       (``flow/chip/pdn.tcl``).
     - signoff grid and ir at the chip with the pads as feed points (run
       chip-22, 0.70%). The pad ring's own supply rings are still separate
       nets in the database (LVS shorts, signoff/pending).
   * - P10
     - A host read of a word that a capture write is writing in the same
       cycle cannot return the old word, because the write goes first on the
       single SRAM port.
     - Low
     - The specification gives the new word. It can only happen in the slot
       that is not readable.
     - Not yet covered
   * - P11
     - The interface promised a SYNC message for every good sync frame,
       also from a branch that does not own the slot, while the checker
       sends none for a transmission with a reported fault, so a babbling
       sync frame outside startup mode would have fed the midpoint.
     - Medium
     - The interface now says that a frame with a reported fault sends no
       SYNC message. In startup mode the schedule checks do not run, so
       every good sync frame is still reported there.
     - ``sync`` (15 sync senders, midpoint against the model); a babbling
       sync frame is not yet covered
   * - P12
     - The interface said that the guardian's outcome does not depend on
       the order in which the arbiter serves the partitions. A fault
       detected while an original report waits behind another partition's
       message can be tagged either way, because ``fu_window`` rises only
       when the first original report arrives.
     - Low
     - The interface states the race and its bound. No test depends on the
       order between partitions.
     - Not covered (no test can hold the order at the pins)
   * - P13
     - In shift mode the SCK and CLK_CORE trees run from SCAN_CLK with
       about 2 ns between their insertions, and 51 functional crossings from
       the SCK registers missed hold by up to 1.88 ns (run chip-23), although
       SCE selects the scan input of every register they reach.
     - Medium
     - The shift constraints leave hold off the functional crossings
       between the three trees, at the D pins of scan registers only.
     - ``make check-shift-capture`` (passes in mode shift, fails in mode
       func); sign-off slack at the chip (run chip-24)
   * - P14
     - The merge decoded the slot owner from the schedule's current-slot
       registers in the band and took the shared ``part_active`` flags, so
       ``rly_in_data`` missed setup by 0.797 ns at the slow corner (run
       chip-24).
     - Medium
     - Every control of the merge is a register beside it: a start mask
       loaded from the announced slot at ``slot_start``, the merge's own
       copies of the active flags and a one-hot source beside
       ``rly_in_src``. The pick is a prefix OR and the stream select an
       AND-OR.
     - ``make check-relay-equiv`` (every output equal to the earlier merge
       in every reachable state, and a failure on
       ``tests/cases/cbg_relay_highest_pick.patch``), ``workload``,
       ``restart``. Timing at the chip is not yet rerun.
   * - P15
     - Four ``entry_even`` registers of the timebase's deviation table missed
       setup by up to 0.397 ns (run chip-24). The table clear, decoded late
       from the synchronization state, gated the write enables of all 568
       table registers.
     - Medium
     - The entry to write is chosen at the lookup, a cycle ahead, and
       registered. The clear no longer gates the entry values, so it reaches
       59 registers (flags, counters and the registered choice).
     - ``sync`` and ``join`` (midpoint and rate correction against the
       model). Timing at the chip is not yet rerun.
   * - P16
     - Every partition top-side pin, the merge, the up-bus concentrator, the
       clock trunk and the centre stripe pair's via stacks met at the
       crossing of the two centre channels. Chip-24 went into the detailed
       route with 1,868 wire overflow and kept 248 router violations and
       110 shorts within 40 um of ``u_part0``'s corner.
     - High
     - The partition's pins are split by destination (relay and clock on
       the south edge at the inner corner, band ports on the north edge at
       the inner end, chain ends beside branch 0). The concentrator moved
       to the band, the crossing has no rows and no supply shapes below
       TopMetal2, and the channels have pin and track budgets. The detailed
       route starts only from a global route without overflow.
     - ``make check-channels`` (fails on chip-24's global route), the
       global-route gate of ``make chip-route``, the congestion pictures of
       ``make chip-congestion`` (run chip-25)
   * - P17
     - The shift-mode chain outputs had an 8 ns bound that no tester timing
       gave, and TxD[0] missed it by 0.048 ns (run chip-24).
     - Low
     - The six chain outputs are timed against SCAN_CLK with the tester's
       strobe 30 ns after each rise (an output delay of 10 ns), derived in
       the design plan (Scan).
     - Sign-off's shift-mode output slack at the chip (run chip-25)
   * - P18
     - In mode func the core-ready bound (``set_max_delay -to
       u_pads.u_pad_miso/c2p``) made the pad's input an endpoint, which cuts
       every path through it, so the SCK-launched MISO path was never timed
       against its 20 ns budget (release 1.0, found in the review of its
       constraints).
     - Medium
     - The ECO's constraints patch (``eco/cr1_constraints.patch``) ends
       the bound at the input where the core-ready bit meets the
       SCK-launched bits (found by a walk from the register along the fan-in
       of MISO), which no SCK-launched path passes, so those paths keep
       MISO's 20 ns budget. A bound to the port does not serve: OpenSTA
       subtracts the port's output delay (20 ns) from it, and the locked
       longest bound is 8 ns.
     - The func listing of the ECO's sign-off run shows MISO against 20 ns
       (release-1.1)
