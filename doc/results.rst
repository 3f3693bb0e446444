Ilvaite-CBG stop, restart and reset results
===========================================

Each partition of Ilvaite-CBG has its own clock gate and reset synchronizer,
so the host can stop and restart it with its run bit in CONTROL[7:4] while the
other three keep relaying. The top holds a stopped partition in reset, drives
its four TxEN_N high, refuses host accesses to it and discards its outputs.
The chip as a whole sleeps in standby and is woken by a wakeup pattern on any
branch or by a host frame. This document gives what was measured of these
sequences: frames and quarantine across a restart, the first host access
after each reset, the release after a wakeup, each reset of one domain alone,
and the recovery and removal slack of every reset release.

Every figure below comes from run chip-27 and the partition run part-13,
which share the RTL of commit ba12303 and the testbench of commit 86549dd.
Chip-27 is the chip built by the scripts of commit 919e622 up to the route
and by the ECO of commit dad8602, around part-13's views (partition flow of
commit 03f6b55). The simulated figures come from the testbench runs
``restart``, ``standby`` and ``resets`` in chip-27's sign-off run, on the RTL
and on the final netlists. The logs of those runs do not print the register
values and the outcome of each host transfer, so the three runs were
repeated with an SPI monitor at the pins (``make bench-trace`` and
``make bench-trace-netlist``, below), on the same RTL and on the final
netlists of chip-27 and part-13. The timing figures come from the sign-off
runs of chip-27 and part-13.

Partition stop and restart
--------------------------

The ``restart`` run synchronizes a cluster of 16 nodes (16 static slots of
20 macroticks, a cycle of 380 us, four startup and sync nodes), quarantines
branch 5 with one babble in the dynamic segment at a fault threshold of 1, and
then stops and restarts a partition five times under traffic. Each stop falls
9 us into a slot while its owner sends, and each restart falls at a different
phase of the slot two slots later. The run scores every frame sent in the other partitions'
branches, watches the wire whenever the quarantined node sends, and reads the
restarted partition in the first transfer after its run bit is set.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - RTL
     - Final netlist
     - Required
   * - Frames lost in the other three partitions (``restart_frames_lost``)
     - 0 of 24
     - 0 of 24, every start
     - 0
   * - Worst RxD-to-TxD relay latency around the restarts
     - 6.00 cycles
     - 6.00 cycles
     - 6.5 cycles
   * - Chip QUARANTINE before the first stop and after the last restart
     - 0x0020, 0x0020
     - 0x0020, 0x0020
     - branch 5 only
   * - ORIG_FAULTS of branch 5 at the end, other branches
     - 2, 0
     - 2, 0
     - 2, 0

The netlist column is chip-27's final netlist with part-13's. Sign-off ran
it from four starts (all registers 1 and three random seeds), and each
printed the same lines as the RTL. The register values come from the SPI
trace, which gave the same frames on the RTL and on the netlists (one start,
registers at 0).

.. list-table:: Access to each stopped and restarted partition (SPI trace, chip-27, RTL and netlists alike)
   :header-rows: 1
   :widths: 10 12 14 30 34

   * - Partition
     - Stopped in slot
     - Restarted into slot
     - First access while stopped
     - First access after the restart
   * - 1
     - 2
     - 4, at 0.0 us
     - INFO read, 0, refused (0xA9)
     - INFO, STATUS, BLANK_HOLDOFF, QUARANTINE: 0xCB010108, 0x02, 48, 0x2,
       accepted
   * - 2
     - 5
     - 7, at 1.9 us
     - INFO read, 0, refused (0xA9)
     - INFO 0xCB010208, accepted
   * - 3
     - 8
     - 10, at 2.6 us
     - INFO read, 0, refused (0xA9)
     - INFO 0xCB010308, accepted
   * - 0
     - 11
     - 13, at 12.0 us
     - INFO read, 0, refused (0xA9)
     - INFO 0xCB010008, accepted
   * - 1
     - 14
     - 16, at 19.4 us
     - INFO read, 0, refused (0xA9)
     - INFO 0xCB010108, accepted, then STATUS 0x07 and QUARANTINE 0x2

Each first access after a restart began 150 ns after the CONTROL write that
set the run bit, and each was accepted with the right data. The run allows the
other outcome too, a refusal that the next status byte reports as "partition
stopped", because a partition opens to the host only once the guardian's
QUARANTINE write has followed ``part_ready``. The write of BLANK_HOLDOFF sent
to each stopped partition was refused, and partition 1 read the reset value 48
after its first restart.

The quarantine survives each restart in the top. Partition 1 comes out of
reset with its QUARANTINE register at 0, and the guardian rewrites it before
the host can reach the partition. The first transfer after the first restart
read QUARANTINE 0x2 (local branch 1, which is branch 5) and STATUS 0x02
(quarantine written, not yet armed, ``rly_ok`` of all four branches low).
After the second restart STATUS read 0x07 (armed) with QUARANTINE still 0x2.
The run watched the wire while branch 5 sent its own frame after each
restart and babbled in the symbol window, and nothing was relayed.

Wakeup and standby
------------------

The ``standby`` run enters standby from an idle cluster, wakes the chip by
each of the two wakeup sources, aborts an entry at each point where it can
be aborted, and pulses RST_N in standby. The release is counted in CLK_WAKE
cycles from the detection of the wakeup to the first poll of the status byte
that shows the core ready.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Case (run ``standby``, chip-27, RTL and final netlist alike)
     - Core ready after detection (CLK_WAKE cycles)
     - Outcome at the pins
   * - Entry without traffic
     - not a wakeup
     - OSC_EN low 6 CLK_WAKE rises after the request
   * - Wakeup pattern on RxD[7]
     - 1,004.0
     - OSC_EN high, settle count, core ready
   * - Host frame (a write, then a read)
     - 1,005.4
     - The waking write and the read after it are refused (status 0x31), the
       read returns 0 and FAULT_THRESHOLD keeps its reset value 3
   * - Wakeup pattern during entry, while a maximum frame is relayed
     - 8.0
     - Entry aborted, OSC_EN never falls
   * - Wakeup pattern in HALT
     - 3.3
     - Entry aborted, core reset seen 230 ns before the wakeup was taken
   * - Wakeup pattern in CLOSE
     - 2.3
     - Entry aborted, core reset seen 480 ns before the wakeup was taken
   * - Host frame in HALT
     - 3.4
     - Entry aborted, core reset seen 95 ns after the wakeup was taken
   * - Host frame in CLOSE
     - 20.6
     - Entry aborted, the waking write of FU_WINDOW is accepted and reads
       back 7
   * - RST_N pulse in standby
     - 1,004.0
     - Settle count runs, core ready

The bench figure ``wake_release_cycles`` is 1,005 against the 1,100 allowed,
on the RTL and on all four netlist starts. After each wakeup but the last,
aborted ones included, the run reads back core registers, and each reads its
reset value (STATIC_SLOT 50 and CONTROL 0x1F0 after the first wakeup and
after each abort in HALT or CLOSE, FAULT_THRESHOLD 3 after the host frame,
CONTROL after the abort during entry). After the first wakeup the schedule
entries written before standby also read back unchanged. The run ends at the
core release after the RST_N pulse and reads nothing back there. An aborted
entry releases the core in at most 20.6 CLK_WAKE cycles, because it skips the
settle count.

Reset of one domain alone
-------------------------

The ``resets`` run applies each reset that can be applied alone while a
cluster of 16 nodes is synchronized and sending, and checks the pins and the
first transfer after it. The core reset alone is applied only by a standby
entry (see above), and the wake domain has no reset of its own besides
RST_N.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Reset
     - Applied
     - Outcome at the pins (run ``resets``, chip-27, SPI trace, RTL and netlists alike)
   * - Partition 2
     - Run bit cleared 8 us into branch 9's frame in slot 10, set again 5 us
       into slot 14
     - TxEN_N[11:8] high within 1 us. A read of the partition returns 0 and a
       write of BLANK_HOLDOFF is refused, both with status 0xA9. The first read
       after the restart returns INFO 0xCB010208, accepted, and BLANK_HOLDOFF
       reads its reset value 48. No frame of the other twelve branches is lost
       (14 scored).
   * - SPI frame (CS_N)
     - A write cut after 20 data bits, a burst read cut 8 bits into its
       second word and a write cut inside its address, each followed by a
       transfer in the first SCK cycle after CS_N falls
     - The cut write is dropped and the next status reads 0x81 (no whole
       word). FU_WINDOW reads 2, CHIP_ID reads 0xCB600001, and the write in
       the first cycle after the third cut is accepted and reads back 3.
   * - RST_N (every domain)
     - Pulsed low for 2 us during a relay and during a write
     - Every TxEN_N high within 10 ns. The write and the first transfer after
       RST_N are refused with status 0x31, the read returns 0. Of the writes
       sent back to back across the core release, the first is refused and
       the next three are accepted, and CYCLE_LENGTH reads 1003, the last
       accepted value. FU_WINDOW and CONTROL read their reset values.

The RTL and all four netlist starts of sign-off print the same lines for
this run.

Recovery and removal
--------------------

Every reset asserts asynchronously and is released by a two-flop
synchronizer on the clock of its domain, so each release is an ordinary
recovery and removal check against that clock. Sign-off times them at every
corner, in modes func and standby at the chip and in mode func at the
partition. In mode shift no reset is released, because TEST_MODE takes every
reset straight from RST_N and the shift constraints hold RST_N at 1 by case
analysis. On the tester RST_N must therefore stay high while the chains
shift.

At the chip the partition is a Liberty view, whose ``rst_n`` pin carries the
recovery and removal of the partition's own synchronizer as setup and hold
against ``clk``. The release into each partition is therefore listed as setup
and hold at ``u_partN/rst_n``, and the partition's own release tree comes from
part-13.

.. list-table:: Worst slack per release (ns), sign-off runs chip-27 and part-13, ``make reset-slack``
   :header-rows: 1
   :widths: 30 10 9 9 9 9 24

   * - Release from
     - Ends
     - Recovery slow
     - Recovery fast
     - Removal slow
     - Removal fast
     - Domain and modes
   * - ``u_clkrst.u_core_reset_sync``
     - 2,156
     - 2.337
     - 5.969
     - 1.000
     - 0.352
     - Core, func
   * - ``u_clkrst.g_part[p].reset_request_n`` to ``u_partN/rst_n``
     - 4
     - 5.758
     - 7.260
     - 1.279
     - 0.392
     - Partition request, func (setup and hold at the pin)
   * - ``u_clkrst.u_reset_sync`` inside ``cbg_part``
     - 2,712
     - 1.817
     - 5.759
     - 1.226
     - 0.406
     - Partition, func (part-13)
   * - ``rst_n`` pin to the partition's synchronizer
     - 2
     - 2.850
     - 3.306
     - 0.545
     - 0.346
     - Partition, func, against the 4.5 ns input budget (part-13)
   * - ``u_clkrst.u_hold_reset_sync``
     - 36
     - 6.144
     - 7.310
     - 0.787
     - 0.276
     - Bridge answer registers, func
   * - ``u_clkrst.u_free_reset_sync``
     - 2
     - 7.178
     - 7.719
     - 0.722
     - 0.257
     - Free-running CLK_CORE, func and standby
   * - ``u_clkrst.u_spi_reset_sync``
     - 73
     - 93.238
     - 95.607
     - 1.783
     - 0.622
     - SPI, func and standby
   * - CS_N (SPI frame reset)
     - 132
     - 3.857
     - 5.859
     - 5.620
     - 5.103
     - SPI frame, func and standby, against SCK
   * - ``u_clkrst.u_wake_reset_sync``
     - 221
     - 232.534
     - 238.934
     - 2.390
     - 0.804
     - Wake, func and standby
   * - RST_N pin to the synchronizers it resets
     - 10
     - 5.945
     - 7.224
     - --
     - --
     - All, func (6 in standby), bounded by 8 ns

The worst release in the chip is the core reset into
``u_timebase.offset_owed[4]`` (+2.337 ns at slow), and in the partition the
release tree into ``g_branch[1].u_decoder.frame_crc[13]`` (+1.817 ns at
slow). The worst removal is that of the free-running reset into
``u_clkrst.u_gate_sync.stage1`` (+0.257 ns at fast). Standby times the same
wake, SPI and free-running releases with the same slack, and no core or
partition release, since CLK_CORE is stopped at the chip gate. The RST_N pin
and the core request from the wake domain (``core_run``) reach only
synchronizers, whose first stage resolves the release, so the constraints
bound them by 8 ns like every crossing and leave their removal unchecked.
The listing gives each end once, with its worst path. In chip-27 the worst
path into ``u_clkrst.u_core_reset_sync`` comes from the RST_N pin, so its
two ends are counted in the RST_N row and ``core_run`` has no row of its
own.

Partition release at the first edge after a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A restart raises ``clk_en`` one cycle before ``rst_n`` (``reset_request_n``
in ``cbg_clkrst``). The partition's synchronizer releases its first stage at
the next gated edge and ``part_ready`` at the one after, and the release
tree must reach every register of the partition before the edge after that.
Both steps are single-cycle checks, and both clock paths run through the
partition's latch-based clock gate (``u_clkrst.u_clock_gate``), which passes
the first edge after ``clk_en`` rises with the same delay as every later one.
No multicycle path or false path applies to these paths. The only reset
exceptions in the constraints are on the RST_N pin and on the crossings into
synchronizer first stages.

The worst path at the chip, slow corner, func, from the ``make reset-slack``
session on chip-27 (clock tree lines left out):

::

    Startpoint: u_clkrst.g_part[2].reset_request_n$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by CLK_CORE)
    Endpoint: u_part2 (rising edge-triggered flip-flop clocked by CLK_CORE)
    Path Group: CLK_CORE
    Path Type: max
        Delay     Time   Description
        0.000    0.000   clock CLK_CORE (rise edge)
        0.297    1.578 ^ u_clkrst.u_chip_gate.u_cell/GCLK (sg13g2_slgcp_1)
        0.003    4.030 ^ u_clkrst.g_part[2].reset_request_n$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        0.371    4.401 ^ u_clkrst.g_part[2].reset_request_n$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.099    4.501 v _09023_/Y (sg13g2_inv_1)
        0.435    4.936 ^ _17224_/Y (sg13g2_o21ai_1)
        0.679    5.614 ^ place4503/X (sg13g2_buf_2)
        0.085    5.699 ^ u_part2/rst_n (cbg_part)
                 5.699   data arrival time
        8.333    8.333   clock CLK_CORE (rise edge)
        0.269    9.708 ^ u_clkrst.u_chip_gate.u_cell/GCLK (sg13g2_slgcp_1)
        0.008   10.383 ^ u_part2/clk (cbg_part)
       -0.250   10.133   clock uncertainty
        0.204   10.337   clock reconvergence pessimism
        1.120   11.457   library setup time
                11.457   data required time
                 5.758   slack (MET)

The library setup time is the partition view's constraint at ``rst_n``,
-1.120 ns, which adds to the required time. It is the latency of the
partition's gated clock to its synchronizer, less the route from ``rst_n`` to
that register and its recovery time. The worst removal at the chip is
+0.392 ns at fast (``u_part1``). Inside the partition the worst release,
slow corner, func, from the sign-off run of part-13, is:

::

    Startpoint: u_clkrst.u_reset_sync.stage2$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by CLK_CORE)
    Endpoint: g_branch[1].u_decoder.frame_crc[13]$_DFFE_PN0P_
              (recovery check against rising-edge clock CLK_CORE)
    Path Group: asynchronous
    Path Type: max
        Delay     Time   Description
        0.000    0.000   clock CLK_CORE (rise edge)
        0.382    0.575 ^ u_clkrst.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
        0.001    1.968 ^ u_clkrst.u_reset_sync.stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        0.355    2.323 ^ u_clkrst.u_reset_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.636    2.959 ^ _14825_/X (sg13g2_mux2_1)
        0.684    3.643 ^ place4127/X (sg13g2_buf_1)
          ...            seven more sg13g2_buf_1 in series
        0.471    7.751 ^ place4082/X (sg13g2_buf_1)
        0.005    7.756 ^ g_branch[1].u_decoder.frame_crc[13]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                 7.756   data arrival time
        8.333    8.333   clock CLK_CORE (rise edge)
        0.345    8.854 ^ u_clkrst.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
        0.001   10.077 ^ g_branch[1].u_decoder.frame_crc[13]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
       -0.250    9.827   clock uncertainty
        0.084    9.911   clock reconvergence pessimism
       -0.338    9.573   library recovery time
                 9.573   data required time
                 1.817   slack (MET)

So the partition is released within one CLK_CORE cycle at each of its two
steps, with 5.758 ns to spare at its pin (chip-27) and 1.817 ns inside
(part-13). Note that the release tree inside the partition is a multiplexer
(the test-mode reset select) followed by a chain of nine ``sg13g2_buf_1``
that placement repair built, 5.4 ns from the synchronizer's output to the
farthest register.
It meets the cycle, but it is the partition's slowest reset path.

The sessions of ``make reset-slack`` give the same slack as the sign-off
listing for each of these paths (for example 5.758, 0.392, 1.817 and
0.406 ns), although they read the SPEF that the flow extracts from the final
database and sign-off extracts its own.

How the figures were made
-------------------------

``make reset-slack`` (``scripts/reset_slack.py`` with
``scripts/reset_paths.tcl``) reads the per-endpoint slack listing of each mode
and corner from the sign-off runs in ``build/signoff/cbg_chip.full`` and
``build/signoff/cbg_part.full``, groups the recovery and removal ends by the
register or pin that releases them, and then reports the partition release
paths in one OpenSTA session per level and corner, with the final database,
the SPEF extracted from it, the partition's Liberty view at the chip and the
sign-off constraints in mode func. It fails when a listing is missing or cut
short, when mode func or standby lacks a recovery or a removal section, when a
partition's ``rst_n`` has no setup or hold check, when mode shift neither
holds the reset by case analysis nor shows a check, when a sign-off run judged
another database, when a session ends without its reports, or when a slack is
negative. It was seen failing on the cut listing in
``tests/cases/reset_slack_run`` (see Own checks below).

``make bench-trace`` (``scripts/bench_trace.py``) builds the chip testbench
with Verilator and ``scripts/spi_monitor.sv``, a monitor bound to the SPI
pins that prints every frame with its status byte, command, address and
words. It runs ``restart``, ``resets`` and ``standby``, and lists each stop
and restart with the first transfer to that partition, every transfer of the
``resets`` run, and each quarantine and partition status read, with the
outcome that the next status byte gives. It fails when a run does not pass,
when a figure or an expected note is missing, or when no SPI frame was
traced. ``make bench-trace-netlist`` does the same on the chip netlist written
from ``build/cbg_chip/6_final.odb`` without fill, with the partition's
``final.v``. The standard cells are modelled from the kit's Liberty, and the
clock gate and lockup latch as in the scan check, because a first netlist
trial with the kit's Verilog cell models failed under Verilator: its status
byte read 0x00 from the first poll on, and it ran at 3.6 us of simulated time
a second. The pads are given models of their own, since Verilator does not
take the kit's inout pad pins.

Release 1.1
-----------

Release 1.1 (revision 2) changes the top by the CR-1 ECO and leaves the
partition as it is. The figures above are those of chip-27 and part-13. For
the ECO'd chip, the release 1.1 run (runs/release-1.1.rst, commit 6b49af9)
gave these, from the ECO's sign-off run on the patched RTL, bench and
constraints and from ``make eco-checks``:

- The sign-off bench's figures on the patched RTL and netlists are those of
  release 1.0: no frame lost in the other partitions at a restart
  (``restart_frames_lost`` 0), the core released 1,005 CLK_WAKE cycles after
  a wakeup at worst (``wake_release_cycles``), and a relay latency of 6
  cycles.
- The directed ``qevent`` run of the patched bench sets QEVENT by a
  quarantine, holds it across further faults, clears it by a
  QUARANTINE_RELEASE write with bit 16, leaves it by a write without bit 16,
  keeps it set when a set and a clear meet in one cycle, and sees it at 0
  after a core reset, a standby exit and a partition restart. In the
  release run it ended ``BENCH PASS``; after the wakeup by a host frame it
  read QEVENT 0 and CHIP_ID 0xCB600002. The same run fails on the released
  RTL: ``make bench-eco-released``, part of ``make ci``, passes only when
  the ``qevent`` run fails there, and it passed in the CI run of commit
  c55e623.
- ``make reset-slack`` on the ECO'd chip: every release meets recovery and
  removal at slow and fast. The worst release in the chip is again the core
  reset into ``u_timebase.offset_owed[4]`` (+2.339 ns at slow, among 2,157
  ends, one more than in release 1.0: the QEVENT register), the worst
  removal that of the free-running reset into ``u_clkrst.u_gate_sync.stage1``
  (+0.256 ns at fast), and the partition releases at ``u_partN/rst_n`` keep
  +5.718 ns of setup and +0.393 ns of hold at worst. Inside the partition the
  figures are part-13's (+1.817 ns at slow).
- ``make bench-trace`` and ``make bench-trace-netlist`` were not run on
  revision 2 (see Release 1.2 for revision 3).

Release 1.2
-----------

Release 1.2 (revision 3) changes the top by the metal-only CR-2 ECO on the
release 1.1 chip and leaves the partition as it is. The release 1.2 run
(runs/release-1.2.rst, commit 4394723) gave these, from the sign-off run of
the 1.2 chip on the CR-2 patched RTL, bench and constraints, from
``make eco2-checks`` and from ``make bench-trace-eco2``:

- The sign-off bench's figures on the revision 3 RTL and netlists are those
  of releases 1.0 and 1.1: no frame lost in the other partitions at a
  restart, the core released 1,005 CLK_WAKE cycles after a wakeup at worst,
  and a relay latency of 6 cycles.
- The directed ``qevent_w1c`` run clears QEVENT by a STATUS write with bit
  14 set, leaves it by STATUS writes of 0 and of 0xFFFFBFFF, leaves it by bit
  14 written to the 13 addresses one bit away from 0x02 and to
  QUARANTINE_RELEASE, keeps it set when a quarantine and a STATUS clear meet
  in one cycle, clears it by the revision 2 write to QUARANTINE_RELEASE with
  bit 16, compares every STATUS field after each STATUS write, and reads
  CHIP_ID 0xCB600003. It fails on the revision 2 RTL, with the ``qevent``
  run, which expects the new CHIP_ID, and every other run passes there
  (``make bench-eco2-released``, part of ``make ci``). The pins cannot show
  a single cycle, so the set and clear are lined up by the delay at which a
  read first sees the quarantine: clears one cycle early, late and in the
  same cycle read QEVENT 1, 0 and 1.
- ``make reset-slack`` on the 1.2 chip: every release meets recovery and
  removal at slow and fast. The worst release is again the core reset into
  ``u_timebase.offset_owed[4]`` (+2.338 ns at slow, among 2,157 ends), the
  worst removal that of the free-running reset into
  ``u_clkrst.u_gate_sync.stage1`` (+0.256 ns at fast), and the partition
  releases at ``u_partN/rst_n`` keep +5.718 ns of setup and +0.394 ns of
  hold at worst. Inside the partition the figures are part-13's (+1.817 ns at
  slow).
- ``make bench-trace-eco2`` on the revision 3 RTL: restart, resets and
  standby traced at the pins, no frame lost at a restart, and the core ready
  1,004.0 and 1,005.4 CLK_WAKE cycles after a wakeup by an RxD pattern and by
  a host frame. In the runs made when the target was added (commit
  2464633), its report differed from revision 1's only in the CHIP_ID read
  (0xCB600003 for 0xCB600001). After the release run,
  ``make bench-trace-netlist-eco2`` on the 1.2 chip's final netlist passed
  with the same figures. ``make bench-trace`` was not run on revision 2.

Release 2.2
-----------

Release 2.2 mends the timebase's rate spreading and builds the chip again
from RTL; the partition is that of release 2.1. The release 2.2 run
(runs/release-2.2.rst, run rel-2.2c, commit 62428f7) gave these, from the
sign-off runs of both levels and the own checks of the same run:

- The sign-off bench's figures on the mended RTL and on the synthesized and
  final netlists (``bench`` and ``gatesim``) are those of release 2.1: no
  frame lost under load or in the other partitions at a restart, a relay
  latency of 6 cycles, and the core released 1,005 CLK_WAKE cycles after a
  wakeup at worst.
- ``make bench-trace`` on the RTL and ``make bench-trace-netlist`` on the
  final netlists of both levels passed.
- ``make reset-slack`` on the 2.2 chip: every release meets recovery and
  removal at slow and fast. The worst core reset release (from
  ``u_clkrst.u_core_reset_sync.stage2``, 2,170 ends) keeps +3.520 ns at slow,
  the CS_N release +4.966 ns and the RST_N release +5.177 ns.
- ``check_scan_shift`` shifted every chain of the placed databases of both
  levels through the register gates with no mismatch (the chip's core chain
  of 2,214 bits, its always_on chain of 430 and each partition's 2,741).

Release 2.1
-----------

Release 2.1 mends three relay and guardian faults of release 2.0 and is
built again from RTL at both levels. The release 2.1 run
(runs/release-2.1.rst, run rel-2.1e, commit 36148c3) gave these, from the
sign-off runs of both levels and the own checks of the same run:

- The sign-off bench's figures on the mended RTL and on the synthesized and
  final netlists (``bench`` and ``gatesim``): no frame lost under load or in
  the other partitions at a restart, a relay latency of 6 cycles, and the
  core released 1,005 CLK_WAKE cycles after a wakeup at worst.
- ``make bench-trace`` on the RTL: restart, resets and standby traced at the
  pins, no frame lost at a restart, and the core ready 1,004.0 and 1,005.4
  CLK_WAKE cycles after a wakeup by an RxD pattern and by a host frame.
  ``make bench-trace-netlist`` on the final netlists of both levels passed.
- ``make reset-slack`` on the 2.1 chip: every release meets recovery and
  removal at slow and fast. The worst core reset release (from
  ``u_clkrst.u_core_reset_sync.stage2``, 2,168 ends) keeps +3.331 ns at slow,
  the CS_N release +4.686 ns and the RST_N release +5.708 ns.
- ``check_scan_shift`` shifted every chain of the placed databases of both
  levels through the register gates with no mismatch (the chip's core chain
  of 2,212 bits, its always_on chain of 430 and each partition's 2,741).

Release 2.0
-----------

Release 2.0 (revision 3, register clocks gated) is a new build of both
levels. The release 2.0 run (runs/release-2.0.rst, commit da8c66f) gave
these, from the sign-off runs of both levels and the own checks of the same
run:

- The sign-off bench's figures on the revision 3 RTL and on the synthesized
  and final netlists (``bench`` and ``gatesim``) are those of release 1.2:
  no frame lost under load or in the other partitions at a restart, a relay
  latency of 6 cycles, and the core released 1,005 CLK_WAKE cycles after a
  wakeup at worst.
- ``make bench-trace`` on the RTL: restart, resets and standby traced at the
  pins, no frame lost at a restart, and the core ready 1,004.0 and 1,005.4
  CLK_WAKE cycles after a wakeup by an RxD pattern and by a host frame.
  ``make bench-trace-netlist`` on the final netlists of both levels passed
  with the same figures.
- ``make reset-slack`` on the 2.0 chip: every release meets recovery and
  removal at slow and fast. The worst core reset release (from
  ``u_clkrst.u_core_reset_sync.stage2``, 2,168 ends) keeps +2.623 ns at slow,
  the CS_N release +3.865 ns and the RST_N release +6.296 ns.
- ``check_scan_shift`` shifted every chain of the placed databases of both
  levels through the register gates, whose test enable is the scan enable,
  with no mismatch (the chip's always_on chain of 5,053 bits and each
  partition's 2,746).

Own checks
----------

Each of the project's own checks but one has been seen failing on a bad
input. The table names the input that made each one fail and where the
failure is recorded. The lines below the table are the ones recorded here.
They come from runs made while chip-24 was the latest chip, on copies of its
databases and of the partition build behind part-11, read beside the two
sign-off runs, with the scripts of that time. ``check_floorplan_chip`` then
had nine checks. The four pinout checks were added later, and their bad
input is listed in its own row.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Check (make target)
     - Bad input
     - Failure and record
   * - ``check_floorplan.py`` (``check-floorplan``)
     - The partition's placed database with its first SRAM turned from MX to
       R0 (``tests/cases/turn_sram.py``)
     - Macro orientation and SRAM halos fail, 6 passed, 2 failed. Below.
   * - ``check_fourstate.py`` (``check-fourstate-rtl``)
     - ``tests/cases/fourstate_txen_unreset.f``, the RTL with the TxEN_N
       register left out of reset
     - All 16 TxEN_N unknown in reset. Below.
   * - ``check_scan_shift.py`` (``check-scan-part``)
     - The partition netlist with the scan input of one register tied to 0
       (``tests/cases/cut_scan_chain.py``), given with ``--netlist``
     - 1,340 of 2,723 bits wrong. Below.
   * - ``check_flat_timing.py`` (``check-flat-timing``)
     - The routed databases of chip-22, chip-23, chip-24 and chip-26
     - 726, then 8, 5 and 7 setup endpoints fail. Records of runs chip-17
       to chip-22, chip-23, chip-24 and chip-26
   * - ``check_clocks.py`` (``check-clocks``)
     - The routed databases of chip-22 and chip-24
     - CLK_CORE insertion 7.362 ns and skew 2.891 ns (chip-22), SCK skew
       0.530 ns (chip-24). Records of runs chip-17 to chip-22 and chip-24
   * - ``check_output_window.py`` (``check-output-window``)
     - The routed databases of chip-22 and chip-23
     - TxD[12] at 12.274 ns and a spread of 3.713 ns (chip-22), spread
       2.448 ns (chip-23). Records of runs chip-17 to chip-22 and chip-23
   * - ``check_ir_sum.py`` (``check-ir-sum``)
     - ``tests/cases/ir_sum_partition_over``, a partition run whose VDD drop
       is 33.6 mV
     - VDD 3.207% over both levels. Below.
   * - ``check_floorplan_chip.py`` (``check-floorplan-chip``)
     - chip-24 with the east partition column moved 10 um
       (``tests/cases/widen_centre_channel.py``, given as
       ``CHECK_CHIP_DATABASE``)
     - Both centre vertical channels 39.76 um. Below.
   * - ``check_floorplan_chip.py``, pinout checks (``check-floorplan-chip``)
     - ``CHECK_PINOUT=tests/cases/pinout_sides_swapped.rst`` on a copy of
       chip-24's database
     - 18 pads differ from the database and 6 side rules fail. Message of
       commit 169d0fa, which added the checks
   * - ``check_channels.py`` (``check-channels``)
     - The global-route databases of chip-24 and chip-25
     - On chip-24 the crossing holds 15 cells and 53 supply shapes, and 12
       segments are over their pin or track budget (record of run chip-25).
       With the wire count of commit 6b9def2, which leaves out the Metal1
       pin access, chip-25's west segment beside the crossing still carries
       97 wires for 90 tracks (record of run chip-27)
   * - ``check_signal_layers.py`` (``check-signal-layers``)
     - chip-24 checked against ``--top-layer Metal5``
     - 134 nets above Metal5. Below, and 99 nets on chip-22 (commit 6d81180)
   * - ``check_shift_capture.tcl`` (``check-shift-capture``)
     - ``CHECK_MODE=func`` on chip-24
     - No SCE pin held at 1. Below, and the record of run chip-24
   * - ``reset_slack.py`` (``reset-slack``)
     - ``RESET_CHIP_RUN=tests/cases/reset_slack_run``, a chip listing of one
       mode and corner, cut before its end
     - 31 missing sections. Below.
   * - ``bench_trace.py`` (``bench-trace``)
     - ``BENCH_TRACE_MONITOR=`` (the bench built without the SPI monitor)
     - No SPI frame traced. Below.
   * - Relay merge equivalence (``check-relay-equiv``)
     - ``RELAY_PATCH=tests/cases/cbg_relay_highest_pick.patch``, a merge
       that picks the highest index
     - No proof. Message of commit bc70792
   * - ``check_clocks.py``, spare registers (``check-clocks``)
     - The ECO'd chip of run eco-4, with ``--spare-prefix nothing_``, so
       that no register counts as a spare
     - 23 clock pins see no clock at slow and at fast (the spare flops'),
       2 misses. Record of runs eco-3 and eco-4, and below
   * - ``check_gds_layers.py`` (``check-gds-layers``)
     - The ECO GDS of run eco-4 with a 10 um square added on TopMetal1 and
       one on Metal3 (``tests/cases/gds_topmetal_change.py``, given as
       ``CHECK_GDS_ECO``)
     - TopMetal1.drawing differs outside the allowed layers, Metal3 is
       allowed. Below. The real ECO GDS of runs eco-3 and eco-4 also failed,
       on the diode cell's layers, before they were allowed
   * - ``base_digest.py`` (``check-base``)
     - The 1.1 chip's final database with one inverter moved by one site
       (``tests/cases/base_moved_cell.py``, given as
       ``BASE_CHIP_DATABASE``), against the committed digest
       ``runs/base-1.2.json``
     - The chip database's instance hash differs, the partition and the 58
       GDS layers are the same. Below
   * - ``check_gds_layers.py``, metal-only change (``check-gds-layers-eco2``)
     - The 1.2 GDS with a 10 um square added on Activ
       (``tests/cases/gds_base_layer_change.py``), against the 1.1 GDS with
       only Metal1 to Metal5 and Via1 to Via4 allowed
     - Activ.drawing differs outside the allowed layers. Below
   * - ``flow/chip/handoff.py`` (``chip-views``)
     - ``tests/cases/cbg_chip_pin_off_pad.lef``, a die abstract with RST_N on
       TopMetal1 and no SCAN_EN pin, in place of ``cbg_chip.lef`` in a copy
       of chip-27's hand-off folder
     - No pin for SCAN_EN, RST_N not on TopMetal2 alone, 2 problems. Below.

The routed databases behind the three flat checks and the global routes
behind the channel check are not kept, since no database is committed, and
make rebuilds them from the commits that the run records name. Each of the other bad inputs is in tests/cases, or is a make
variable.

::

    check_floorplan: FAIL macro orientation: g_capture\[0\].u_capture.u_sram.u_macro is R0, not MX with pins to the north; g_capture\[0\].u_capture.u_sram.u_macro at (10.08, 202.68) is not in the south row from the west corner
    check_floorplan: FAIL SRAM halos: 2103 cells inside the keep-outs, for example ['_07415_', '_07427_', '_07428_']
    check_floorplan: 6 passed, 2 failed

    fourstate: [     1.000 us] TxEN_N[0] is x (in reset)
    fourstate: 16 control output bits unknown in 30203 samples
    check_fourstate: FAIL (a control output was unknown or the design did not come up)

    cut_scan_chain: tied .SCD(\g_capture[0].u_capture.host_pending_address [7]) to 0, scan register 1000 of 2714
    scan: chain part cycle 2714: got 0, expected 1 (bit 0)
    scan: chain part: 2723 bits compared after 2714 cycles, 1340 mismatches: FAIL
    check_scan_shift: FAIL (the bench did not pass; chain part did not pass)

    rail   partition mV  chip mV  sum mV  sum %  limit %  chip figure
    VDD          33.600    4.881  38.481  3.207      3.0  at u_part3 pins
    check_ir_sum: miss: VDD: 3.207% over both levels, limit 3.0%
    check_ir_sum: FAIL (1 miss)

    check_floorplan_chip: FAIL channel centre vertical, u_part0 to u_part1: 39.76 um, at most 30 um
    check_floorplan_chip: FAIL channel centre vertical, u_part2 to u_part3: 39.76 um, at most 30 um
    check_floorplan_chip: FAIL (2 of 9 checks)

    check_signal_layers: _04502_ has wiring on TopMetal1
    check_signal_layers: FAIL (134 nets have wiring above Metal5)

    check_shift_capture: core tree  2164 registers,  2156 D pins,     0 with SCE at 1
    check_shift_capture: FAIL (2586 of 2586 SCE pins not held at 1, first {u_clkrst.g_part[2].state[0]$_DFF_PN1_/SCE} ...)

    reset_slack: missing: tests/cases/reset_slack_run/timing/func/slow_1p08V_125C/sta.tsv ends early, without its end line
    reset_slack: missing: chip func/slow: no removal section
    reset_slack: missing: tests/cases/reset_slack_run/timing/func/fast_1p32V_m40C/sta.tsv is missing
    reset_slack: missing: chip shift/fast: no reset check and RST_N not held by case analysis
    reset_slack: FAIL (31 missing or unreadable report sections)

    bench_trace: FAIL (restart: no SPI frame traced, so the monitor is missing)

    handoff: cbg_chip.lef has no pin for SCAN_EN
    handoff: cbg_chip.lef pins not on TopMetal2 alone: RST_N (TopMetal1)
    handoff: FAIL (2 problems)

The two ECO rows were run on the build of run eco-4 with the scripts of
commit 6b49af9 and its successor, which added ``--spare-prefix``::

    check_clocks: miss: slow: 23 clock pins see no clock, for example spare_00_flop/CLK
    check_clocks: miss: fast: 23 clock pins see no clock, for example spare_00_flop/CLK
    check_clocks: FAIL (2 misses)

    TopMetal1.drawing    126/0            1       0        100.000  (50.000,50.000;60.000,60.000)              differs, NOT ALLOWED
    check_gds_layers: FAIL (1 of 58 layers differ outside --allow: TopMetal1.drawing 126/0)

The two rows of release 1.2 were run on the kept build of the release 1.1
run, with the scripts of commit 118b89b (the digest) and 4e1a9ff (the GDS
comparison)::

    base_moved_cell: moved _08560_ (sg13g2_inv_1) from (1441440, 1050840) to (1441920, 1050840), one CoreSite site
    chip database (build/base_case/6_final.odb): differs
      hashes that differ: instances
      the reference digest's names cannot be listed: its table runs/base-1.2.chip.json.gz is not there
    partition database (build/cbg_part/final.odb): same
    gds (build/cbg_chip_eco/6_final.gds): same
    base_digest: FAIL (the base differs from runs/base-1.2.json in chip)

    gds_base_layer_change: added Activ 1/0 square (50,50;60,60)
    check_gds_layers: FAIL (1 of 58 layers differ outside --allow: Activ.drawing 1/0)

The digest names the cell when the reference's name tables lie beside it, as
they do for a digest written on the same machine; the committed digest has
no tables, so a rebuild elsewhere is told that its base differs and in which
hash. Compared with the same digest written beside its tables (run base-1's,
outside the repository), the same input gave::

    instances that differ: 1 (1 changed, 0 only in the reference, 0 only in the fresh database)
      _08560_: sg13g2_inv_1, location (1441440, 1050840) -> (1441920, 1050840), moved by (0.480, 0.000) um

On the same inputs without the defect each of these checks passed at the
time: the partition floorplan (8 checks), four-state reset on the RTL, the
partition's scan shift (2,723 bits, 0 mismatches), the IR sum (0.450% and
0.484%), the chip floorplan (9 checks), the signal layers (14,676 nets with
wiring), shift capture (2,586 SCE pins at 1), ``make reset-slack`` and
``make bench-trace``.

On chip-27 and part-13 every own check that was run passes: flat timing,
clock insertion and skew, the output window, the IR sum (0.439% and
0.473%), the chip floorplan with its pinout (13 checks), the signal layers
(14,966 of 14,973 nets with wiring), shift capture (2,630 SCE pins at 1), the
channels (37 of 37 segments, counted as in commit 6b9def2), the hand-off
views (19 files), ``make reset-slack``, ``make bench-trace`` and
``make bench-trace-netlist``. The partition floorplan, four-state and scan
shift checks were not run on these two builds.
