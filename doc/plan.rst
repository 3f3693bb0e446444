Ilvaite-CBG design plan
=======================

Ilvaite-CBG is a 16-branch FlexRay active star coupler with a central bus
guardian, built in IHP SG13G2 and clocked at 120 MHz. Every branch runs at
10 Mbit/s. The star receives each branch, decodes and checks what it hears,
and relays the stream of the branch that owns the current slot to the other
fifteen. It keeps its own copy of the cluster's slot and cycle timebase, so it
knows the owner of every slot, and it quarantines a branch that babbles or
masquerades. A host reads and writes registers, the schedule and captured
frames over SPI. The chip can be put into standby and is woken by a wakeup
pattern on any branch or by the host.

This document is the specification together with "Ilvaite-CBG ports and
registers", which gives everything that is seen at the ports and registers.
Board and integration use is described in "Ilvaite-CBG integration notes". The coding and
clock synchronization terms are those of the seminar paper "Funktion des
Automobilkommunikationssystems Flexray" (sections 4.1 and 4.4). The split
into original and follow-up faults follows the paper "An FSM-based monitoring
technique to differentiate between follow-up and original errors in
safety-critical distributed embedded systems" (sections 3 and 4).

Levels and units
----------------

The design has two levels. Four identical hardened partitions (``cbg_part``,
``u_part0`` to ``u_part3``) each serve four branches, and the chip top
(``cbg_chip``) holds the timebase, the schedule, the relay, the guardian, the
host interface, the wakeup logic and the pad ring. Partition ``p`` serves
global branches ``4p`` to ``4p+3``, and local branch ``b`` is global branch
``4p+b``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 14 16 14

   * - Level
     - Module
     - Copies
     - Planned cells
     - First synthesis
     - Cell ceiling
   * - Partition
     - ``cbg_part``
     - 4
     - 16,000
     - 10,152
     - 32,000
   * - Chip top
     - ``cbg_chip``
     - 1
     - 14,000
     - 11,347
     - 28,000

The first-synthesis counts are at FAULT_LOG_DEPTH 8 (see Fault log and cell
budget). The chip top is counted with the partition as a black box.

Each partition contains, per branch, the receive front end
(``cbg_rx_front``), the decoder (``cbg_decoder``), the checker
(``cbg_checker``), the fault log (``cbg_fault_log``) and the output registers
(``cbg_txd_out``). Per partition it also contains two capture writers
(``cbg_capture``) with one 512x32 SRAM each, the register decoder and up-bus
queue (``cbg_part_regs``), and the clock gate and reset synchronizer
(``cbg_part_clkrst``).

The top contains the pad ring (``cbg_pads``), the clock and reset unit
(``cbg_clkrst``), the wake domain (``cbg_wake``), the SPI target (``cbg_spi``)
and its core-side bridge, the chip registers, the timebase
(``cbg_timebase``), the schedule with four 512x32 SRAMs (``cbg_schedule``),
the merge and up-bus concentrator (``cbg_relay``) and the guardian
(``cbg_guardian``).

Receive path
------------

Every branch samples its RxD once per CLK_CORE cycle, which gives 12 samples
per 100 ns bit. RxD passes two synchronizer flops. Two votes are taken from
the synchronized samples. The relay stream (``rly_stream``) is a 2-of-3 vote
of synchronizer stage 2 and two history bits, so a single-sample glitch never
reaches the other branches. The decoder works on a 5-sample majority vote of
stage 2 and four history bits, which follows the relay stream by one cycle on
a clean edge.

The decoder strobes each bit at the 7th sample after the last resync edge,
counting the first low sample as sample 1. A falling edge of the 5-sample vote
restarts the sample counter while the channel is idle (the TSS edge) and while
the low bit of a byte start sequence is awaited. A sender that is off by a few
thousand ppm is therefore realigned at every byte.

The decoder recognizes the following sequences. The numbers are in bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sequence
     - Rule
   * - Channel idle
     - 11 consecutive recessive bits. A TSS is accepted only after channel
       idle, also after reset.
   * - TSS
     - A low phase of 3 to 15 bits followed by the FSS (one high bit). A low
       phase of 1 or 2 bits is a coding error.
   * - Byte
     - BSS (high, low) and 8 data bits, MSB first. The header has 5 bytes,
       the payload twice the payload length field, the trailer 3 bytes.
   * - FES
     - Low, high, after the last trailer byte. A missing BSS or FES bit is a
       coding error.
   * - DTS
     - In the dynamic segment the sender holds the bus low after the FES and
       ends with one high bit. A DTS longer than 255 bits is a coding error,
       and so is a low bit right after the closing high bit of a DTS or a
       symbol.
   * - CAS or MTS
     - A low phase of 16 to 47 bits.
   * - WUS
     - A low phase of 48 to 75 bits. A longer low phase is a coding error.

The header CRC (CRC-11) and the frame CRC (CRC-24, channel A preset) are
checked as given in "Ilvaite-CBG ports and registers" (FlexRay frames). After a coding error or a header CRC
failure the decoder aborts the frame and waits for channel idle.

Checks and faults
-----------------

The checker compares each transmission with the slot descriptor that was
applied when its TSS began. Content checks (coding, header CRC, frame CRC)
always run once the partition is armed. Schedule checks (babbling,
masquerade, cycle, length, flags) run only outside startup mode. Babbling is
any TSS from a branch that does not own the current static or dynamic slot,
any symbol outside the symbol window (the slot owner's too), any frame in the
symbol window and any activity in the NIT.

At most one fault is reported per transmission, the first one found. Inside
one cycle the order is coding, header CRC, babbling, masquerade, cycle,
length, flags. The header CRC, masquerade, cycle, length and flags checks are
all made when the header is complete, so this order decides among them. A frame CRC failure is reported at the FES, and only when
nothing was reported before. Each fault is logged in the branch's fault log
and sent to the guardian as a FAULT message, tagged original or follow-up by
the level of ``fu_window`` at detection.

``rly_ok`` is the partition's statement that a branch's stream may be
relayed. It rises together with the first low ``rly_stream`` sample of a TSS
that follows channel idle, provided the partition is armed and the branch is
neither blanked nor quarantined. It falls at a coding error, a header CRC
failure, and outside startup mode at babbling or a frame ID, length or flags
mismatch, whichever fault is reported. It also falls at quarantine,
blanking, disarming and the end of the transmission. A cycle count mismatch
alone and a frame CRC failure are reported but do not drop ``rly_ok``, so
such a frame is relayed to its end. The end is
the bit strobe of the second consecutive recessive bit after the frame body,
so the FES and a whole DTS with its closing high bit are relayed. For a symbol
the end is the second recessive bit after the low phase. A low glitch that the
5-sample vote removes leaves the channel idle, and ``rly_ok`` then falls 16
cycles after its rise without a fault.

Blanking
~~~~~~~~

A bus driver echoes the star's own transmission on RxD. While a branch's
TxEN_N is low, and for BLANK_HOLDOFF cycles after it rises (reset value 48),
the branch's receive side is blanked. The decoder takes no bits, the checker,
capture and sync measurement are off, ``rly_stream`` is held at 1 and
``rly_ok`` at 0. A driven branch is therefore checked for babbling only
outside the frames relayed to it.

The blanked time counts toward channel idle, as recessive bits up to two
short of the 11, so the second recessive bit after blanking makes the branch
idle. While TxEN_N is low the decoder's samples are held recessive; in the
hold-off it reads the line. A low that the vote sees in the hold-off, or
after blanking before the branch is idle (an echo that outlasts the
hold-off, or a transmission begun in it), restarts the count, so the branch
needs 11 recessive bits after it, and a transmission whose low is seen there
is not relayed. A transmission that began while TxEN_N was low is not seen,
and its first low after the branch is idle is taken as a TSS.

Relay
-----

The relay is a fixed pipeline of CLK_CORE edges, counted from edge E0, the
first edge that samples a new RxD level.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Register
     - Place
   * - E0, E1
     - Synchronizer stages
     - Partition, at the RxD pin
   * - E2
     - Vote history
     - Partition
   * - E3
     - ``rly_stream`` and ``rly_ok``
     - Partition, inner corner
   * - E4
     - Merge register (``rly_in_data``, ``rly_in_en``, ``rly_in_src``)
     - Top, centre of the array
   * - E5
     - TxD and TxEN_N
     - Partition, pad edge

The merge starts a relay only on a rise of ``rly_ok``. Outside startup mode,
in a static or dynamic slot with a valid owner, only a rise of the owner's
``rly_ok`` starts it. In startup mode, in every segment, and in the symbol
window, any rise starts a relay, and the lowest branch index wins among rises
in the same cycle. Outside startup mode nothing starts in the NIT. A frame
that is already in progress when its branch becomes the owner is not relayed,
because no rise is seen. The relay ends in the cycle after ``rly_ok`` of the
source falls. A rise in the cycle of that fall starts the next relay at once,
and a rise during a relay is ignored.

Every control of the merge's multiplexer is a register beside the merge, so
that only ``rly_ok`` and ``rly_stream`` reach it from elsewhere in the merge
cycle. The branches that may start are held as a 16-bit mask, loaded at
``slot_start`` from the schedule's announced slot: every branch in startup
mode and in the symbol window, the owner alone in a static or dynamic slot
with a valid owner, and none otherwise. The merge keeps its own copy of each
partition's active flag, loaded from the same next value and reset as
``part_active`` (see Partition stop and restart), and holds the current source
one-hot beside ``rly_in_src``. The lowest rise is picked by a prefix OR and the
stream is selected by an AND-OR. Decoding the owner from the band's registers
and reading the shared active flags had cost the merge path 0.797 ns of setup
at the slow corner (run chip-24). The outputs are exactly those of that
earlier merge, which ``make check-relay-equiv`` proves for every reachable
state.

Each partition drives TxEN_N low and TxD with ``rly_in_data`` on every local
branch except the source, so a branch is never sent its own stream. TxEN_N
falls only at the start of a relay. A partition that leaves reset or blanking
while ``rly_in_en`` is already high waits for it to fall first, so a partition
restarted under traffic joins at the next frame.

Timebase and clock synchronization
----------------------------------

The microtick is one CLK_CORE cycle. The timebase counts macroticks
(MACROTICK microticks), static slots, minislots, the symbol window and the
NIT, and the 6-bit cycle count. A dynamic slot ends at the first minislot
boundary at which no relay is active, and the dynamic segment ends after
MINISLOTS minislots in any case. Slot IDs stop at 2047. The cycle ends after
CYCLE_LENGTH macroticks, so the NIT takes whatever the other segments leave.
The timebase has three states.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Behaviour
   * - UNSYNC
     - After reset. Descriptors carry startup mode, so the merge relays first
       come, no schedule checks run and no faults are counted. The first
       SYNC message with a good startup frame whose ID lies between 1 and
       STATIC_SLOTS loads the timebase and moves to INTEGRATING.
   * - INTEGRATING
     - The two cycles after the loading cycle must each bring at least one
       startup frame whose ID and cycle match and whose deviation lies
       within the acceptance window. After the second of them the
       state is SYNC, otherwise UNSYNC.
   * - SYNC
     - Schedule checks, enforcement and fault counting run. With no valid
       sync frame in two consecutive double cycles the state returns to
       UNSYNC, and RATE_CORR is cleared.

A frame with the startup bit and without the sync bit can load the timebase
and complete integration, but its deviation is not used for the corrections
and it does not keep the timebase in SYNC.

Loading sets the cycle count to the frame's cycle and the slot to its frame
ID, and sets the phase so that the frame's TSS lands exactly on its own
action point. The arrival time of a sync frame is the cycle in which
``rly_stream`` first showed its TSS low level, which the top reconstructs from
the age carried in the SYNC message. The fixed receive delay cancels, because
loading and measurement use the same arrival time. The SYNC message arrives
after the whole frame, so the timebase makes good the time since the TSS by
running at double speed after loading. No deviation is measured until it has
caught up.

In INTEGRATING and SYNC every valid sync frame whose ID and cycle match one of
the last two static action points gives a deviation, its arrival minus that
action point, in microticks. The match is made when the SYNC message reaches
the timebase, after the frame, so a frame whose message arrives before its
own action point gives no deviation. Deviations are kept for at most 15 sync frame
IDs per double cycle, one even and one odd value each. The frames of further
IDs are dropped. A deviation
outside the acceptance window is not used. In the NIT of
every odd cycle in INTEGRATING and SYNC the timebase makes both corrections:

- The offset correction is the midpoint of the odd cycle's deviations. It
  lengthens the NIT by that many microticks, or shortens it when negative,
  one microtick per cycle.
- The rate correction step is twice the midpoint, over the frame IDs seen in
  both cycles of the double cycle, of the odd deviation minus the even one.
  The step is added to RATE_CORR, which is the number of microticks added to
  every double cycle. RATE_CORR is limited to 2,047 either way.

The midpoint discards the k lowest and k highest values, with k = 0 for 1 or 2
values, k = 1 for 3 to 7 and k = 2 for 8 to 15. It then halves the sum of the
lowest and highest remaining values, rounding toward zero, so that positive
and negative corrections stay symmetric (for example 2 for 1 and 4, and -2
for -1 and -4).

The corrections therefore start at the first odd cycle after loading, and the
load cycle contributes the frames whose action points fall after the
catch-up. The offset correction must be complete by the end of the NIT, and
whatever is left then is dropped. The new RATE_CORR takes effect when the
midpoint has run, at most about 650 cycles into the NIT, so the NIT must be
longer than that plus two macroticks. The rate correction is spread as single
microticks. An accumulator adds \|RATE_CORR\| at every macrotick, and whenever
it reaches 2 x CYCLE_LENGTH it drops by that amount and the next macrotick is
one microtick longer (shorter for a negative value). Such a spread event
takes the sign of the RATE_CORR whose magnitude was added, also in the clock
cycle in which the midpoint loads a new RATE_CORR. The accumulator is
cleared at loading and at loss of synchronization, so exactly \|RATE_CORR\|
microticks are added in every double cycle. This holds while \|RATE_CORR\| is
at most 2 x CYCLE_LENGTH. A larger RATE_CORR is not applied in full, and what
becomes of the rest is free.

The fixed values of the timebase are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Receive delay
     - 4 cycles from an RxD change to the first ``rly_stream`` sample of the
       TSS (two synchronizer stages, the vote history and the vote register).
       It is added to the recorded action points, not subtracted from each
       arrival.
   * - Age added by the relay
     - 7 cycles, from the header beat on ``up_data`` to the SYNC message at
       the timebase. The age saturates at 0xFFFF.
   * - Acceptance window
     - 2 macroticks (2 x MACROTICK microticks) either way, inclusive, in
       INTEGRATING and SYNC
   * - Deviation storage
     - 12 bits signed, 15 sync frame IDs per double cycle with an even and an
       odd value each, frames of further IDs dropped
   * - Midpoint
     - k = 0, 1, 2 for 1 to 2, 3 to 7, 8 to 15 values, (low + high) / 2
       rounded toward zero
   * - RATE_CORR update
     - RATE_CORR + 2 x midpoint of (odd - even), limited to 2,047 either way,
       no damping
   * - Rate spreading
     - one microtick each time the accumulated \|RATE_CORR\| passes
       2 x CYCLE_LENGTH
   * - Midpoint run time
     - at most about 650 cycles from the start of the NIT of an odd cycle
   * - Load condition
     - first SYNC message with the startup bit in UNSYNC, frame ID 1 to
       STATIC_SLOTS, less than 2\ :sup:`17` cycles since its TSS

Note that the integration window limits the rate difference between the star
and the cluster. When the load falls in an odd cycle, the first correction
comes two cycles later, so the drift may not exceed 1 macrotick per cycle.
At the default 5 ms cycle that is 200 ppm, so a star that is 200 ppm off the
cluster integrates reliably only with a shorter cycle. The sync scenario of
the testbench uses a 400 macrotick cycle for this reason and to keep the
simulation short.

Guardian
--------

The guardian counts original faults per branch and quarantines a branch when
its count reaches FAULT_THRESHOLD (0 never quarantines). It counts only in
SYNC and while CONTROL[8] is set. A FAULT message tagged original counts. A
FAULT tagged follow-up counts only when its branch is one of the branches
whose original faults opened the current follow-up window. Every counted
fault of a branch that is not quarantined opens the window again for
FU_WINDOW cycle starts, and the window is broadcast to every partition as
``fu_window``.

The window closes at the FU_WINDOW-th cycle start after the last fault that
opened it. Counters saturate at 15, and a release and a fault of the same branch
in one cycle leave a count of 1.

Note that the tag is fixed in the partition at detection. A fault that a
partition detects before the window has reached it is tagged original, so
faults found in the same cycle on several branches all count.

To quarantine a branch, the guardian writes the partition's QUARANTINE
register over the request bus and sets the bit in the chip QUARANTINE
register. The partition then holds ``rly_ok`` low for that branch. After every
rise of ``part_ready`` the guardian writes the partition's QUARANTINE register,
also when no bit is set, before any other request is sent to it.
QUARANTINE_RELEASE clears a branch's bit and its counter. Whenever a
partition's bits change, the guardian writes its QUARANTINE register again.
The write is requested in the cycle after the change, by comparing the chip
QUARANTINE register with its value a cycle earlier, so that the fault
counting and the release stay off the request path. The bridge holds host
requests to that partition from the change on.

Partition arming
~~~~~~~~~~~~~~~~

After ``part_ready`` the partition stays disarmed until both the QUARANTINE
write has arrived and a ``slot_start`` that follows a complete descriptor has
been seen. While disarmed, ``rly_ok`` stays 0 and nothing is reported.
Together with the rise rule this means a restarted partition never relays or
judges a frame that began before it was ready.

Floorplan
---------

The core holds a top band along the north edge and the 2x2 array of
partitions below it. Every channel, between two partitions, between a
partition and the band, and between a partition and the core edge, is at most
30 um wide.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Instance
     - Place
     - Orientation
     - Branches on the die edges
   * - ``u_part0``
     - NW
     - R0
     - 0, 1 west, 2, 3 north
   * - ``u_part1``
     - NE
     - MY
     - 4, 5 east, 6, 7 north
   * - ``u_part2``
     - SW
     - MX
     - 8, 9 west, 10, 11 south
   * - ``u_part3``
     - SE
     - MX and MY (DEF ``S``)
     - 12, 13 east, 14, 15 south

No copy is ever rotated by 90 degrees. In the R0 master, the two SRAMs lie
side by side along the south (inner) edge from the west corner with their
pins facing the logic, which leaves the inner corner free. The top-side pins
are split by where their wires go, and every mirrored copy presents each
group at the same place relative to the array:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Pins
     - R0 edge
     - Meets
   * - ``clk``, ``rly_ok``, ``rly_stream``, ``rly_in_*``
     - south, at the inner corner
     - the merge in the horizontal channel beside the crossing
   * - band ports (``clk_en``, ``rst_n``, ``part_ready``, ``slot_*``,
       ``req_*``, ``up_*``, ``fu_window``, ``part_id``, ``test_mode``,
       ``scan_en``)
     - north, at the inner end
     - the band across the band channel (north copies), or the vertical
       channel's south end (south copies)
   * - ``scan_in``, ``scan_out``
     - west, beside branch 0
     - the RxD and TxD pads of the chain's branch

The north copies therefore reach the band without entering the vertical
channel, which carries only the south copies' band traffic and the merge's
slot and owner inputs. The crossing of the two centre channels holds no row,
no pin and no supply shape below TopMetal2, so it is left to the wires that
pass between the four channel arms.

The band holds the host, oscillator and reset logic near the north pads and
its four SRAMs in two pairs either side of the centre, pins facing the band's
logic. The vertical channel meets the band between the pairs. The clock trunk
runs from OSC_IN at the centre of the north edge through the chip gate in the
band and down the vertical channel to the four ``clk`` pins.

Four kinds of top logic are held in place after global placement, because
the placer left them where their wires cross the narrow channels:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Group
     - Registers and the logic that only they feed or drive
     - Region
   * - merge
     - merge registers (``ok_previous``, ``rly_in_*`` and the registered
       controls of the merge)
     - horizontal channel either side of the crossing, facing the relay pins
   * - concentrator
     - the rest of ``u_relay``: up-bus arbiter, beat register, message
       counters and dispatch
     - band, above the vertical channel, beside the units that take its
       messages and facing the north copies' up-bus pins
   * - wake_west, wake_east
     - wake detectors of branches 0 to 3 and 8 to 11, and of branches 4 to 7
       and 12 to 15
     - west and east ends of the band, where the edge channels bring the RxD
       nets up from their pads
   * - wake
     - wake sequencer, its synchronizers and the wake reset synchronizer
     - between the SRAM pairs, below the CLK_WAKE pad

The CLK_WAKE tree spans three compact groups instead of sixteen pad
sites. The groups are formed by ``flow/chip/regions.py``, which spreads each
group over its region in the order the global placer gave it, and the
detailed placer keeps them inside. In the merge group, the gate that takes
each ``rly_ok`` pin stands at that pin, and the register whose output
qualifies all of a partition's gates at the middle of that partition's pins,
so that no ``rly_ok`` net runs along the channel. ``flow/chip/local_trees.py``
then gives the group's reset and scan-enable pins trees of their own: the
pins in x order in runs of at most 8, each run on a buffer at its middle, and
the run buffers on one buffer at the region's middle. The trees that global
placement buffered before the group moved, and that repair_design would build
with the band's registers, would each run several nets along the channel.

The partition uses TopMetal1 only for its supply stripes, so its abstract
leaves that layer unobstructed between the supply pins, and the top may route
over a partition on TopMetal1. The global routers of the flow make little use
of it, and the top's vertical traffic runs mostly in the channels.

Partitions route Metal1 to Metal5 and carry their grid on TopMetal1. The top
routes signals up to TopMetal1 and carries power on TopMetal2, joined to the
partitions' TopMetal1 pins. TopMetal2 runs horizontally like the Metal1
rails, so the band and every channel also get vertical TopMetal1 stripes to
reach their rows.

The grid's TopMetal2 lines are 8 um wide and run far beyond 50 um, so they
stand 5 um apart, the kit's TM2.bR space beside lines wider than 5 um over a
parallel run of more than 50 um: the core ring's two nets, each pair of
straps (8 um, 5 um apart, 60 um pitch) and the fingers of the supply pads'
TopMetal2 straps (flow/chip/pdn.tcl). Where a core strap or the ring of the
same net crosses the gap between two fingers, the gap is filled over that
stretch, so that no slit under the 2 um TopMetal2 space (TM2.b) is left.
``make check-topmetal2`` measures TM2.bR on the chip's GDS.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - Clock
     - Source
     - Period
     - Use
   * - CLK_CORE
     - OSC_IN
     - 8.333 ns
     - Core, partitions and relay. Called ``clk`` inside ``cbg_part``.
   * - SCK
     - Host
     - 100 ns
     - SPI frame logic
   * - CLK_WAKE
     - CLK_WAKE pad
     - 250 ns
     - Always-on wake domain
   * - SCAN_CLK
     - SCAN_CLK pad
     - 40 ns
     - Scan shift in every domain

CLK_CORE passes the chip clock gate, which closes in standby, and one gate per
partition in ``cbg_part_clkrst``. The partitions take CLK_CORE from below the
chip gate, because the standby mode stops CLK_CORE by case analysis on the
chip gate's output, and that covers the partitions only when their clock
passes it. The path from OSC_IN to a partition register therefore passes the
scan clock mux, two clock gates and the tree, and the constraints let CLK_CORE
propagate through both gates. The partition's ``clk`` pin is ungated only in
the sense that its own ``clk_en`` has not been applied. SCK and CLK_WAKE are asynchronous to
CLK_CORE and to each other. Every crossing goes through a synchronizer
wrapper and is bounded with ``set_max_delay -ignore_clock_latency`` of at most
8.0 ns. The insertion and skew targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Insertion from its pad
     - Skew
   * - CLK_CORE
     - under 6.0 ns (planned 4.5 ns)
     - under 0.7 ns chip-wide, 0.35 ns on the 32 output registers
   * - SCK, CLK_WAKE
     - under 3.5 ns
     - under 0.5 ns

The tree builder balances the four partition ``clk`` pins as sinks, but each
partition's own tree adds about 1.7 ns (slow corner) behind its pin, which the
builder does not count. After the tree is built, ``flow/chip/cts.tcl``
therefore puts every branch of the top's CLK_CORE tree that reaches no
partition (the top's registers, the four band SRAMs and the free-running
registers ahead of the chip gate) behind a chain of buffers, sized so that
its sinks arrive on average with the partition registers. Leaf buffers that
remain early by more than one chain step get buffers of their own. The merge
register then captures ``rly_ok`` on the same edge time as the partition
registers launch it, which the one-cycle merge needs.

Resets
------

Every reset is active low, asserts asynchronously and releases through a
synchronizer per domain and per partition. RST_N asserts every reset of the
chip at once. No port accepts a transfer while the logic behind it is in
reset. The top sends a partition nothing and ignores its outputs until
``part_ready``, and a partition keeps ``rly_ok`` at 0 until it is armed.
TxEN_N is high in reset. A host transfer that reaches a core in reset or
standby is refused and shown in the SPI status byte.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Release
     - What a reset of this domain alone does
   * - Core
     - 2-flop synchronizer on the gated CLK_CORE, controlled by the wake
       sequencer
     - Returns every top register to its reset value (timebase UNSYNC,
       counters, quarantine, configuration) and holds all four partitions in
       reset, so every TxEN_N is high. Host transfers are refused. The
       schedule SRAMs keep their contents. The wake and SPI domains run on.
   * - Partition ``p``
     - 2-flop synchronizer on the partition's gated clock
     - Stops the four branches of that partition. A relay from one of them
       is truncated, because the top forces its ``rly_ok`` to 0. Frames
       from the other twelve branches are relayed as before. Host accesses
       to the partition are
       refused. Its fault logs, counters and registers return to reset
       values, and its capture SRAMs keep their contents.
   * - Wake
     - 2-flop synchronizer on CLK_WAKE, from RST_N only
     - The sequencer resets into its settling state (OSC_EN high, settle
       count running), so every RST_N release takes the normal exit path and
       releases the core after the settle count.
   * - SPI frame
     - Held while CS_N is high
     - Ends the frame. A write word is performed only when its 32nd bit has
       arrived, so a cut word is dropped. The status of the previous
       transfer is kept outside the frame logic.
   * - RST_N
     - Each domain's own synchronizer
     - All of the above at once. The status byte then reads "previous
       refused, core in reset" until a transfer completes.

Two resets do not follow the table. The SPI unit's own registers (the status
of the previous transfer and the request handshake) are released by the
second SCK rise after RST_N, so the first frame after RST_N releases them
during its first two clocks, before anything in that group is needed. The
bridge's answer registers are reset by RST_N alone and survive the core
reset. A host write that requests standby is the last word of its frame, so
SCK stops before the SPI side sees the answer. The SPI side takes the answer
in the next frame, and the write is reported as accepted.

Partition stop and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~

CONTROL[7:4] holds one run bit per partition. To stop a partition, the top
drives its ``rst_n`` low and two cycles later its ``clk_en`` low. To restart
it, the top raises ``clk_en``, then ``rst_n`` in the next cycle, and the
partition's synchronizer releases it on the second gated edge, when
``part_ready`` rises. The reset tree of the partition is therefore timed as an
ordinary recovery path in one 8.33 ns cycle, including the first edge after a
restart. Out of the core reset each sequencer starts with ``rst_n`` low and
``clk_en`` high, so every partition takes the restart path after every core
reset.

The top uses a registered ``part_active[p]`` in place of ``part_ready``. It
rises one cycle after ``part_ready`` and falls at the same edge as the
partition's ``rst_n``. The register keeps ``part_ready``, which comes from a
partition pin with its clock-to-output delay, off the path through the merge
into ``rly_in_data``. ``part_active`` masks the partition's ``rly_*`` (through
the merge's own copy) and ``up_*`` in the relay, queues the guardian's
QUARANTINE write and gates ``slot_start`` and ``slot_valid`` to that
partition. The merged stream, ``req_data`` and ``fu_window`` go to every
partition unmasked. Masking ``rly_in_en`` would show a relay already in
progress as a new one to a partition that becomes active mid-frame, so the
partition's own rule (wait for ``rly_in_en`` low) is relied on instead. The
host sees the partition as open only after the guardian's first QUARANTINE
write to it has been sent.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Description
   * - func
     - Normal operation. CLK_CORE, SCK and CLK_WAKE run. The partition has
       this mode too.
   * - standby
     - CLK_CORE is stopped at the chip gate and OSC_EN is low. Only the SCK
       and wake domains run, and only they are timed. MOSI, CS_N and MISO
       keep their SPI budgets, because the frame that wakes the chip is an
       SPI frame.
   * - shift
     - TEST_MODE is 1. The clock muxes select SCAN_CLK for every domain, the
       clock gates are open and every reset comes straight from RST_N. The
       partition has this mode too.

Standby
~~~~~~~

You request standby by writing 1 to CONTROL[0]. The wake detectors are armed
as soon as the wake domain has seen the request. The core waits until no relay
is active, the bridge is idle and no request beat is being sent, and then
signals that it is quiet. The wake domain then asserts the core reset, closes
the chip gate and drives OSC_EN low. With nothing to relay, the entry takes
about 3 CLK_WAKE cycles after the request is seen.

Two events wake the chip while the detectors are armed:

- a wakeup pattern on any one RxD, sampled at CLK_WAKE: a low phase of at
  least 16 samples (4 us), then a high phase of at least 16 samples, then a
  low phase of 16 samples, with no upper bound on the high phase. The low
  phase that completes a pattern does not start another;
- an SPI frame from the host, in which CS_N falls and SCK rises at least once.

The host wake is taken from a register in the SPI unit that toggles at the
first SCK rise of every frame, and the wake domain synchronizes that register.
CS_N alone cannot be used, because it carries the SPI input budget (up to
40 ns after SCK falls), and a path from the CS_N pin into CLK_WAKE could not
also meet the 8 ns crossing bound. A CS_N pulse without SCK therefore does
not wake the chip.

The exit raises OSC_EN, runs the settle count (1,000 CLK_WAKE cycles, fixed),
opens the chip gate and releases the core reset. A detection before OSC_EN
falls aborts the entry. The core reset is then asserted, if it was not yet,
and released without the oscillator stop and settle count, as soon as the
core's standby request has cleared. After any standby request, completed or
aborted, the core registers return to their reset values. The schedule SRAM
contents survive standby.

.. list-table:: Standby sequencer (CLK_WAKE domain)
   :header-rows: 1
   :widths: 16 12 12 10 50

   * - State
     - Core run
     - Gate open
     - OSC_EN
     - Leaves on
   * - SETTLE (reset)
     - 0
     - 0
     - 1
     - 1,000 cycles, to OPEN
   * - OPEN
     - 0
     - 1
     - 1
     - standby request seen low, to RUN
   * - RUN
     - 1
     - 1
     - 1
     - standby request seen, to QUIESCE
   * - QUIESCE
     - 1
     - 1
     - 1
     - core quiet seen (HALT) or wakeup (ABORT)
   * - HALT
     - 0
     - 1
     - 1
     - next cycle (CLOSE) or wakeup (ABORT)
   * - CLOSE
     - 0
     - 0
     - 1
     - next cycle (STANDBY) or wakeup (ABORT)
   * - STANDBY
     - 0
     - 0
     - 0
     - wakeup, to SETTLE
   * - ABORT
     - 0
     - 1
     - 1
     - standby request seen low, to RUN

The pattern detectors run in every state, and their output is taken in
QUIESCE, HALT, CLOSE and STANDBY only. A pattern that began before the request
therefore still wakes the chip when it completes after the request is seen.

Scan
~~~~

Scan data shares functional pads while TEST_MODE is 1. Partition ``p``
shifts in on RxD[4p] and out on TxD[4p]. The top core chain uses MOSI and
MISO, and the always-on chain (SCK and CLK_WAKE registers, with a lockup latch
between the two trees) uses CS_N and OSC_EN.

The tester runs SCAN_CLK at 25 MHz (40 ns). It applies the scan inputs
with the fall of SCAN_CLK and strobes the six chain outputs (TxD[0], TxD[4],
TxD[8], TxD[12], MISO and OSC_EN) 30 ns after each rise at the pins. A chain
output must therefore be valid 10 ns before the next rise, which the shift
constraints give as an output delay of 10 ns against SCAN_CLK with its 1.2 ns
uncertainty. That leaves 28.8 ns from the SCAN_CLK pin through the tree, the
last register, the pad multiplexer and the pad into 10 pF. The value changes
no earlier than the rise that launches it, so the minimum output delay is 0.
The other bus-driver pins carry no scan data and are only bounded to 8 ns.

In shift mode SCAN_EN holds every scan register on its scan input, so the
functional crossings between the SCK, CLK_CORE and CLK_WAKE trees capture
nothing at their D pins. The shift constraints therefore leave hold off these
paths, as the functional modes do. The chains themselves cross between trees
only into scan inputs, through lockup latches, and those paths stay timed.
``make check-shift-capture`` reads the routed chip in shift mode and fails
unless SCE is held at 1 on every register whose D pin the exception names; in
mode func (``CHECK_MODE=func``) it fails, as it must.

Sizes and margins
-----------------

Area
~~~~

The plan sized the partition from an estimate of 16,000 cells at 15 um². The
floorplan script now takes the cell area from the synthesized netlist. At
FAULT_LOG_DEPTH 8 the partition holds 212,303 um² of standard cells and two
SRAMs of 416.64 x 191.34 um (159,440 um² together), 371,743 um² in all. At 56%
starting utilization that needs 663,800 um², and the core is 1,042.08 x
638.82 um (665,702 um², 55.8%). The die adds the row and pin margins and is
1,062.24 x 661.50 um. The two SRAMs lie side by side along the south edge and
end 863 um from the west corner, which leaves about 199 um at the inner corner
for the top-side pins and the corner's port registers.

These outlines come from the floorplan of the current build at depth 8, which
is not yet a recorded run. The recorded partition runs part-3 to part-6 were
made at depth 4 and had a core of 1,004.64 x 612.36 um, a die of 1,024.80 x
635.04 um and 56.1% utilization.

The band holds the top's cells and four SRAMs (318,880 um²) at about 60%, with
SRAM halos of 40 um on the pin side and 10 um elsewhere. In the current build
the top has 217,374 um² of cells, and the band is 2,202.24 x 408.24 um at
59.6%.

The core is the array of partitions and the band, with the channels between
them and towards the core edge (see Floorplan). It is 24.00 + 1,062.24 + 29.76
+ 1,062.24 + 24.00 = 2,202.24 um wide and 22.68 + 661.50 + 26.46 + 661.50 +
26.46 + 408.24 = 1,806.84 um high. The pad ring, 30 um from the core, adds
180 um of pad, 70 um of bond pad and 70 um of seal ring on each side, and the
die comes to 2,928.00 x 2,532.60 um (7.42 mm²). The die is core-limited.
Run chip-12, with the depth-4 partition, had a die of 2,853.12 x 2,494.80 um.

Pads
~~~~

Every side carries the pads of its four branches (12 signal pads). The north
side adds the eight host, oscillator and reset pads and the south side the
three test pads. The pad ring carries one continuous IOVDD/IOVSS ring, so the
pad-ring pairs are counted for the whole die at one pair per four of the 32
outputs that switch together, eight pairs, and placed where the pad sites
allow, fewest on the north side. The core has four VDD/VSS pairs, one at the
centre of each side (see Static IR drop).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 15 15

   * - Side
     - Signal
     - Outputs
     - VDD/VSS
     - IOVDD/IOVSS
     - Total
     - Sites (80 um)
   * - North
     - 20
     - 10
     - 1
     - 1
     - 24
     - 28
   * - South
     - 15
     - 8
     - 1
     - 3
     - 23
     - 28
   * - West
     - 12
     - 8
     - 1
     - 2
     - 18
     - 23
   * - East
     - 12
     - 8
     - 1
     - 2
     - 18
     - 23

The sites are the side length less the corners, bond pads and seal ring
(2 x 320 um), divided by the 80 um pad width. The pads of a side are spread
evenly between its corners. The north side, with four sites to spare, is the
side closest to making the die pad-limited. The pad order of every side is
given in "Ilvaite-CBG pinout".

Channel tracks
~~~~~~~~~~~~~~

The vertical channel between ``u_part0`` and ``u_part1`` carries the band's
traffic to the south copies: the shared ``req_data`` (8), ``slot_data`` (8)
and ``fu_window``, and for each of the two south copies ``clk_en``,
``rst_n``, ``part_ready``, ``req_valid``, ``slot_valid``, ``slot_start`` and
the up bus (11), together with the merge's slot and owner inputs, the
partitions' active flags, the scan controls and the clock trunk. That is
about 60 wires. The channel is 29.76 um wide. Metal2 and Metal4 have 62
tracks each at 0.48 um and TopMetal1 13 at 2.28 um. The supply stripe pair and
its via stacks take 6.4 um of each, and the global router's adjustments (0.3
on Metal2, 0.1 on Metal4) leave 30 + 39 + 9 = 78 tracks.

Every 100 um segment of the two centre channels has a budget: the nets that
cross its middle on the layers along it may fill at most 90% of those tracks
(70 in the vertical channel, 90 in the horizontal one), and its two edges hold
at most 40 partition pins. The crossing holds no pin, no cell and no supply
shape below TopMetal2. ``make check-channels`` checks the budgets on the
global routes. On chip-24's global route it fails: the crossing held 15 cells
and 53 supply shapes, the segments beside it held 50 to 60 partition pins, and
up to 117 nets crossed a segment of 84 tracks at that run's settings.

The floorplan rounds every channel down onto the placement grids, so each
partition corner lies on the 0.48 um site grid and the 3.78 um row grid. The
channels are then 24.00 um at the west and east edges, 22.68 um at the south
edge, 29.76 um in the centre vertical channel and 26.46 um in the centre
horizontal channel and below the band. Every channel allows a placement
density of 30%, except the horizontal channel within 250 um of the crossing,
where the merge sits.

Relay latency
~~~~~~~~~~~~~

RxD pin to TxD pin takes at most one sampling period (8.33 ns) for the RxD
edge to meet E0, five cycles from E0 to E5 (41.67 ns) and the 12 ns output
bound, 62.0 ns against 66.7 ns for 8 cycles. The 4.6 ns that remain are the
most by which the RxD pad-to-E0 delay may exceed the CLK_CORE insertion
delay. In RTL the latency from an RxD change to the TxD change must be at most
6.5 cycles (bench figure ``relay_latency_cycles``).

Output budget
~~~~~~~~~~~~~

TxD and TxEN_N must be valid 2 to 12 ns after OSC_IN rises, into 10 pF. The
late path is the pad input (0.2 ns), the clock insertion (at most 6.0 ns), the
output register (0.4 ns), the route to the pad (0.5 ns) and the
IOPadOut30mA driving 10 pF (about 4.3 ns, derated), 11.4 ns against 12 ns. At
the planned 4.5 ns insertion the margin is 2.1 ns.

All 32 outputs must lie within 2 ns of each other, counted late against
early. OCV of 5% on both sides of about 9.5 ns of path takes about 0.95 ns,
the output registers get a clock skew target of 0.35 ns, and 0.7 ns remain
for the differences between pad nets and pad drivers. The pad nets of the
north branches cross the band and are buffered, so their pad input edge stays
under 0.2 ns. The kit's output pads carry Liberty capacitance limits of 2.6 pF
(slow) to 9.7 pF (fast), below the 10 pF board load, although their tables
are characterized to 30 pF. Their outside pins are held to the tables' range
with that written reason.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is constrained on its own, so the cycle is shared out at its
pins.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Pins
     - Budget
     - Reason
   * - ``rly_in_data``, ``rly_in_en``, ``rly_in_src``
     - 2.5 ns in
     - The merge register sits at the centre, beside every inner corner.
   * - Other top-side inputs
     - 4.5 ns in
     - Launched in the band and routed down a channel.
   * - ``rly_ok``, ``rly_stream``
     - 7.0 ns out
     - The merge selects the owner and loads its start mask from them in the same cycle.
   * - Other top-side outputs
     - 4.0 ns out
     - Left for the up-bus concentrator.
   * - ``txd``, ``txen_n``
     - 1.5 ns to the pin (output delay 6.833 ns)
     - From the output window below.
   * - ``part_id``
     - 1.0 ns in
     - Tied per instance.

The chip's side of each budget is measured on its global routes by ``make
chip-port-budgets``, as the time after the partition registers' clock edge at
which an input arrives, or the part of the next cycle that the chip needs
behind an output pin. In run chip-25, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Pins
     - Budget
     - Used by the chip
     - Worst pin
   * - ``rly_in_*``
     - 2.5 ns
     - 1.221 ns
     - ``u_part2/rly_in_data``
   * - Other top-side inputs
     - 4.5 ns
     - 4.037 ns
     - ``u_part2/slot_start``
   * - ``up_*``, ``part_ready``
     - 4.0 ns
     - 3.859 ns
     - ``u_part3/up_request``
   * - ``rly_ok``, ``rly_stream``
     - 4.0 ns
     - 6.971 ns
     - ``u_part0/rly_ok[0]``

The relay outputs exceeded the 4.0 ns budget that chip-25 was built against.
Their registers sit at the pins, so the flat path still met setup (+0.465 ns
at the global route), but the partition's own constraints did not guarantee
it. The chip's need comes from the merge logic spread along its region, with
chains of wire buffers between the pins and the start mask. From part-13 on,
these two outputs carry a 7.0 ns budget, which leaves the partition 1.08 ns
from its clock edge to the pin.

Of the 12 ns from OSC_IN to the pad, the chip keeps 0.2 ns for the clock pad,
4.5 ns for the planned insertion, 0.5 ns for the route to the pad, 4.3 ns for
the pad into 10 pF and 1.0 ns for the insertion to grow, which leaves the 1.5 ns
of the TxD and TxEN_N registers. Every register that drives a partition
output, or takes an input alone, is fixed next to its pin before placement.

SPI
~~~

MOSI and CS_N change 5 to 40 ns after SCK falls and are sampled on the next
SCK rise, 50 ns after the fall. That leaves 10 ns of setup at the pins, plus
the SCK insertion (at most 3.5 ns) less the input path. Hold is 55 ns. The
CS_N fall releases the frame logic's reset and is timed against SCK rise by
the same budget. MISO launches on SCK fall and must be at the pin 20 ns before
the host's next rise, which leaves 30 ns for the insertion, the flop and the
output pad. Bit 7 of the status byte is driven straight from the core's ready
register, because it must be valid before the first SCK edge of a frame. That
path is bounded to the MISO pad by 8 ns and is not timed against the host.

A read request leaves the SCK domain when the last address bit is sampled
(rise 24). The data must be loaded by rise 32, the last of the 8 turnaround
clocks, 800 ns later. The request crosses into CLK_CORE in at most 3 cycles
(25 ns), and the answer crosses back into SCK in at most 3 SCK rises (300 ns),
which leaves 475 ns, or 57 CLK_CORE cycles, for the core. The bridge answers a
chip register in 4 cycles, a schedule entry in 6 and a partition register in
about 17. A partition must answer within 40 cycles of the request's last beat.
The worst partition read, queued behind one QUARANTINE write and answered in
the full 40 cycles, takes about 54 cycles, within the 57. A partition answer
later than 44 cycles is given up and the word is refused as late.

Wake release
~~~~~~~~~~~~

From the detection of a wakeup pattern the sequencer raises OSC_EN in the
next CLK_WAKE cycle, runs the settle count of 1,000 cycles, opens the chip
gate and releases the core reset, which takes a few more cycles with the
synchronizers. The bench run ``standby`` measures 1,006 CLK_WAKE cycles at
worst (bench figure ``wake_release_cycles``) against the 1,100 allowed. An
aborted entry skips the settle count and releases the core within a few
cycles. A standby request during a maximum frame of 262 bytes waits about
1,055 CLK_WAKE cycles for the core to become quiet, and a wakeup during that
wait aborts the entry, so the release never waits for both.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% limit per rail is shared out as
1.0% inside the partition and 1.8% at the chip, 2.8% in all, which leaves
0.2% for the joints between the levels. At 1.2 V nominal that is 12 mV and
21.6 mV.

The chip's share is measured from the VDD and VSS pads to the partitions'
TopMetal1 pins and the band's cells. An estimate from the placed levels (typical
corner, 120 MHz, input activity 0.1, plus 25% for the clock trees) gives
71.6 mW, or 60 mA at 1.2 V. With that load spread along the core ring, the
worst stretch of ring between two pads of one rail sets the drop, and the
TopMetal1 sides (2.63 mohm per um at 8 um width) are the worse layer.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Core pairs
     - Ring (mV)
     - Pads and straps (mV)
     - Total (mV)
     - Share of 1.2 V
   * - 2, evenly spaced
     - 39.2
     - 2.2
     - 41.4
     - 3.45%
   * - 3, evenly spaced
     - 17.4
     - 1.8
     - 19.2
     - 1.60%
   * - 4, one at the centre of each side
     - 10.8
     - 1.6
     - 12.4
     - 1.03%

Three pairs would meet the 1.8% share with little to spare and cannot be
spread evenly over four sides. Four pairs, one at the centre of each side,
leave 43% of the share, so the current may grow to 1.7 times the estimate.
More pairs gain little, because the longest stretch is then set by the pad
positions. The signoff ir check on the routed chip, fed at the pads, decides.
If it fails, a pair is added near each north corner first.

Fault log and cell budget
~~~~~~~~~~~~~~~~~~~~~~~~~

FAULT_LOG_DEPTH sets the number of fault log entries per branch (2 to 8,
planned 4). It was set once, after the first synthesis of both levels, to the
value whose chip total comes nearest the planned 78,000 cells, and the
partition is instantiated without a parameter override.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Depth
     - Partition cells
     - Chip total
     - Below 78,000
   * - 2
     - 8,320
     - 44,627
     - 33,373
   * - 4
     - 8,926
     - 47,051
     - 30,949
   * - 6
     - 9,476
     - 49,251
     - 28,749
   * - 8
     - 10,152
     - 51,955
     - 26,045

The chip total is four partitions and the top's 11,347 cells, which do not
depend on the depth. Every total lies below 78,000, so FAULT_LOG_DEPTH is 8.
An entry costs about 76 cells per branch, not the 45 of the plan. The plan's
estimate of 16,000 cells per partition was high, and no logic was added to
reach it.

Reference model
---------------

The Python model in model/ follows this specification. It covers the receive
path from RxD samples (sampling, votes, strobe, resync, decoding, CRCs and
descriptor checks), the merge rules, the guardian's origin classification and
quarantine, and the midpoint with the offset and rate corrections. Run its
tests with ``python3 tests/test_model.py``. The sync scenario for the
testbench is generated with ``python3 model/make_sync_vectors.py`` into
tests/cases/sync15.hex, whose format is given at the top of the generator.

Release 1.1: change request CR-1 as an ECO
------------------------------------------

Releases 1.1 and 1.2 were built by the ECO stages described here and in the
next section. They run at commit 4394723, which rebuilds both releases, at
the paths named here; unchanged copies stand in eco/ (listed in
eco/README.md), outside the build and CI.

Release 1.1 makes interface revision 2 (QEVENT in STATUS and CHIP_ID
0xCB600002, see "Ilvaite-CBG ports and registers") as an ECO on the routed
release 1.0 database, not by a new run of the flow. rtl/, constraints/, the
1.0 flow scripts and ``signoff/cbg_chip.toml`` stay as they are, so make
rebuilds the 1.0 database exactly. Every change of CR-1 is a patch in eco/:
``cr1_rtl.patch`` (RTL), ``cr1_bench.patch`` (bench and its run list),
``cr1_model.patch`` (model and its tests) and ``cr1_constraints.patch`` (the
MISO bound below). ``flow/eco/source.py`` copies the sources to build/eco
and applies the patches there, and the ECO's sign-off configuration,
``signoff/cbg_chip_eco.toml``, reads that copy. The partition is untouched;
its 1.0 build and sign-off serve both configurations.

The ECO stage
~~~~~~~~~~~~~

``make eco`` runs ``flow/eco/cr1.py`` (Python on OpenDB) on
build/cbg_chip/6_final.odb and writes build/cbg_chip_eco/6_final.odb. It adds
the difference between revisions 1 and 2 at the existing D nets, not the
resynthesized cones:

- the decode of the two reads that change (address 0x00 and address 0x02,
  each with the read strobe), from the address bits and strobe that the read
  registers already use, taken through an existing buffered copy, or a new
  buffer in front of one load, where a net would pass the fanout limit of 8;
- one gate in front of each of read-data registers 0, 1 and 14: bit 0 is
  cleared and bit 1 set on a read of 0x00, and bit 14 takes QEVENT on a read
  of 0x02;
- the QEVENT register (``u_regs.qevent$_DFFE_PN0P_``, the name that the
  patched RTL's synthesis gives it), the 16 rise terms (a QUARANTINE bit high
  whose ``quarantine_previous`` copy is low), their OR, the clear term (the
  QUARANTINE_RELEASE write decode with the held ``access_data[16]``) and the
  next state, set before clear.

Each new gate goes into the free sites nearest the register that it feeds,
with the fillers there removed, but for the two address decode gates (a NOR4
of address bits 7:4 and a NOR3 of bits 3, 2 and 0). They read base nets
only, so they stand at the pin of those nets nearest to all of them, among
the address registers, and their outputs run to the read-data registers: so
each address net gains a short branch. Placed beside the read-data registers,
they made the address nets about 400 um longer and missed setup by 0.230 ns
at ``reg_address[7]`` (runs eco-3 and eco-4). Free sites are found by
``flow/eco/sites.py``; sites under a TopMetal1 stripe and in the SRAM halos
are not used. The register is a scan
flop: its clock is the nearest leaf of the tree that clocks the read-data
registers with fewer than 8 sinks, its reset the nearest net of the core
reset tree with room, and it joins the core chain in front of a register on
the same leaf, with that register's scan-enable tree. No base cell is moved,
removed or resized. The stage destroys the wires of every net that gained or
lost a pin, routes them incrementally (global, then detailed), puts diodes in
freed sites next to the gates of any net over the antenna ratio and routes
those again, and fills the free sites. Its reports list every new cell with
its site (``eco_cells.rpt``), the removed fillers, the spare cells and their
counts, and a summary (``eco_summary.json``).

The patched RTL is synthesized alone (``make eco-synth``) as the netlist that
sign-off's equivalence check compares with the ECO's final netlist.

Spare cells
~~~~~~~~~~~

The same stage adds spare groups for later changes in metal and via layers
only (``flow/eco/spares.py``). A group is a NAND2, a NOR2, two inverters, an
AND2, an OR2, a 2:1 mux, an XOR2, a scan flop with reset and an antenna
diode, with every input tied low through tie cells (at most 8 inputs a tie)
and every output open, all set dont_touch. The number of groups is 2% of
the top's cells divided by the cells of a group. Half go along two lines in
the band and half along the south edge channel, each into the free sites
nearest its centre within its region and outside the SRAM halos. The west
and east edge channels hold none: a TopMetal1 stripe pair runs down the
middle of each and leaves 8.3 um of row either side, shorter than the 16.8 um
scan flop. The crossing and the merge's strip in the horizontal channel lie
in neither region. The top holds no output register of its own: the 32 TxD
and TxEN_N registers sit inside the partitions beside their pins, and the
partitions get no spares in this release.

The MISO bound in mode func
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Status bit 7 drives MISO straight from the core-ready register before the
first SCK edge of a frame. In release 1.0 that route was bounded to the pad's
input, which made the pad's input an endpoint and left the SCK-launched shift
data untimed against its 20 ns budget in mode func. The ECO's constraints end
the bound (8 ns, the specification's longest) at the input pin where the
core-ready bit meets the SCK-launched bits, found by a walk from the register
along the fan-in of MISO. No SCK-launched path passes that pin, so those
paths are timed to the port against the 20 ns budget. A bound to the port
does not serve, since OpenSTA subtracts the port's output delay from it
(``tests/cases/miso_bound``).

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/cbg_chip_eco.toml`` includes the locked
``signoff/cbg_chip_eco.limits.toml`` (the chip's limits), reads build/eco and
the ECO's final database, and compares it with the 1.0 database under
``[frozen]``: ports, pins, outline, placement and clock tree are kept. The
sign-off command counts neither an added cell nor a removed filler as a change
of placement, and it fails an except entry that matches no change, so except
lists only the registers that add clock pins: the QEVENT register and the
spare groups' flops, whose clock pins are tied. Its goals bound the cells
moved, resized and removed to 0, since the sign-off command's count of
removed cells leaves fillers out; the stage reports the fillers it removes.

Release 1.2: change request CR-2 in metal only
----------------------------------------------

Release 1.2 makes interface revision 3 (a STATUS write with bit 14 set
clears QEVENT, CHIP_ID 0xCB600003) in the metal and via layers of the
release 1.1 database. rtl/, constraints/, the 1.0 flow, the 1.1 ECO and its
configuration stay as they are. CR-2's patches are in eco/cr2/, which the 1.1
rules never read, and ``make eco2-source`` applies CR-1's and then CR-2's to
build/eco2, which ``signoff/cbg_chip_eco2.toml`` reads.

The base
~~~~~~~~

A metal-only change keeps the base layers of a known database, so make
compares the rebuilt 1.1 chip, the partition's final database and the 1.1
GDS with the committed digest ``runs/base-1.2.json`` before the stage starts
(``flow/base.mk``, ``scripts/base_digest.py``). The digest holds the tool
versions and the kit's content first, then hashes of each database's
instances, ports, connections, wires (patches included) and grid, and of each
GDS layer's merged geometry, never the files, which hold a time stamp.

The metal-only stage
~~~~~~~~~~~~~~~~~~~~

``make eco2`` runs ``flow/eco2/cr2.py`` on build/cbg_chip_eco/6_final.odb.
No cell is added, removed, moved or resized. The stage takes six gates of
the spare group beside QEVENT whose new wires to the taps are shortest
(``spare_01`` in the band), clears dont_touch on those only, and reconnects
their pins; every unused input stays on its tie net:

- an AND2 of the 1.1 patch's address decode nets (bits 7:4 zero, bits 3, 2
  and 0 zero);
- an inverter of ``reg_write`` and a NOR2 of it with the read-data side's
  decode of bits 1:0 (``_12619_/Y``, low for 2), then a NAND2 with write data
  bit 14;
- a mux that passes the address decode while that active-low term is
  asserted (its A1 input stays tied low);
- an OR2 of this STATUS clear and the 1.1 release clear into QEVENT's hold
  term, so that a new quarantine still wins.

CHIP_ID bit 0 goes back to its 1.0 net (``reg_read_data[0]/D`` to
``_00720_``). No tap is a ``reg_address`` net, which carry the worst path, and
none reaches the fanout limit of 8: the buffered address bit 1 already has 8
loads.

For the route, every net that the change does not touch is made special,
with its own wire shapes (read from a DEF, which keeps the patches that the
path iterator leaves out) as special wires, and its wire is detached and
attached again afterwards, since the detailed router's repairs rip up any net
near a violation. The stored pin access and the 1.1 guides are cleared first
(DRT-0300, DRT-0155). A tapped net keeps its wire: its new pin moves for the
route to a branch net whose other pin is cut into the nearest Metal2 to
Metal5 segment of the old wire, and the branch's wire is then appended to the
old one. The new nets, the branches, the release clear that moved to the OR2
and the group's two tie nets are routed on Metal1 to Metal5. The stage
compares every net's routing statements before and after, stops if a net
that it did not touch changed or a tapped net lost part of its old wire, runs
the antenna check and stops with any net over the ratio. Its reports give
each new net and branch with its length (``eco2_nets.rpt``, with the slack
from ``make eco2-slack``), the spares used and left by region and type, and
a summary whose ``nets_rerouted`` the configuration's goal bounds.

The GDS is streamed as before. The chip's fill script fills each 102.4 um
tile from its own shapes, and ``flow/eco2/refill.py`` keeps the 1.1 metal
fill outside the tiles that a changed wire reaches (with the 6 um border that
a tile reads) and every other fill layer as released.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/cbg_chip_eco2.toml`` includes the locked
``signoff/cbg_chip_eco2.limits.toml``, proves equivalence against the
synthesis of the CR-2 patched RTL, and compares the 1.2 database with the 1.1
one under ``[frozen]``: ports, pins, outline, placement, base layers and
clock tree are kept, and ``layers`` names TopVia1, TopMetal1, TopVia2 and
TopMetal2, which carry the grid. Its goals bound the cells added, removed,
moved and resized to 0 and ``nets_rerouted`` to the stage's count (16).
``make check-gds-layers-eco2`` allows the GDS to differ from 1.1's in Metal1
to Metal5 and Via1 to Via4 only.

Release 2.0: register clock gating
----------------------------------

Release 2.0 has the function of revision 3 and is built again from RTL at
both levels. It saves power by gating the clocks of registers that load under
an enable. In release 1.2 the clock network and the flops' clock pins took
19.3 of each partition's 19.6 mW and 17.1 of the top's own 20.6 mW (run
power-1.2), while the hold multiplexers and the logic took almost nothing.

Gating rule
~~~~~~~~~~~

A register group gets a gate (``cbg_clock_gate``, the kit's
``sg13g2_slgcp_1``) when all of these hold:

- its load condition is one signal that already exists, or a registered copy
  of it, and the gate's enable is that condition, so no register, latency or
  cycle changes;
- it holds at least 4 bits;
- the enable is active in fewer than about half of the workload's cycles.

A gated bit saves its flop's clock-pin energy in every idle cycle (about
0.03 pJ at the typical corner) and its hold multiplexer. The gate costs about
0.022 pJ in every cycle and its output's charge in each enabled cycle. Power
breaks even at one or two bits (two bits at an enable active half the time,
run power-1.2) and area at two bits (a ``sg13g2_mux2_1`` is 18.1 um2, the gate
30.8 um2), so the minimum of 4 bits leaves room for the tree node and the
enable path that each gate adds.

Registers that load every cycle stay ungated: synchronizers, the vote
history, ``rly_stream``, the merge register, the TxD and TxEN_N registers and
counters that count every cycle. At the top only CLK_CORE groups are gated
(timebase, schedule prefetch, guardian, register file and bridge). The SCK
and CLK_WAKE domains stay ungated, since their registers run at a twelfth of
the core rate or slower and SCK skew has no room for another tree level. The
capture SRAMs' clocks are gated by their access enable, because the macro's
Liberty charges about 0.54 pJ for each deselected clock edge while its write
enable is high.

An enable that needs a wide decode is registered a cycle ahead from the next
cycle's load condition (the decoder's field selects, the partition register
file's write decodes and fault-log clear, the top register file's write
strobes). Each such early copy has an assertion in its unit that it equals
the load condition, and its unit has an equivalence proof from reset.

Each gate's test enable is the scan enable of its domain, so every chain
shifts through open gates in mode shift.

Equivalence
~~~~~~~~~~~

``make check-gating-equiv`` proves each unit whose registers gain gates equal
to its revision 3 version at commit 1f4d9be, at every output in every
reachable state (SymbiYosys, ``abc pdr``), with the gate modelled from its
Liberty function (``tests/gating_equiv/sg13g2_slgcp_1.sv``), the clock as an
input that toggles every step, the scan enable at 0 and every other input
free and shared. The reset is free too, so a restart is covered. A macro is
cut at its pins, and both copies must make the same accesses.

Clock tree
~~~~~~~~~~

CTS moves each register gate to the centre of its registers before the tree
is built, so the gate is a node of the tree among its group. Both levels
measure insertion and skew over every register and SRAM clock pin, gated or
not. The chip's leaf step delays a gated leaf at the gate's clock input, so
that the gate and its group move together, and gives a group that ends more
than 0.2 ns after its branch's mean its clock one level up. An inverter that
turns a clock for at most 8 sinks, such as the one of the SPI's falling-edge
registers and the always-on chain's lockup latch on SCK, drives its sinks
itself, with no tree buffers behind it, so that they arrive with the
leaves around them (SCK skew 0.501 ns before, 0.177 ns after, in the
trials of runs/rel-2.1a.rst and runs/rel-2.1b.rst).

Data transition
~~~~~~~~~~~~~~~

The repair stages of both levels hold every data net in the core to a
transition of 1.0 ns at the slow corner, one eighth of the 8.333 ns period
rounded down, so no single slow edge takes a large share of a cycle. The
kit's tables reach 2.507 ns, and a 1.0 ns edge lies well inside them. Release
1.2's worst path met a 2.24 ns edge at an X1 NOR3. From the slow tables at
39 fF, that gate's rise delay falls from about 1.20 to 0.94 ns at a 1.0 ns
input and its fall delay from about 0.90 to 0.61 ns. Short-circuit current
also falls with the input edge. The limit is set in the flow before
``repair_design`` and ``repair_timing``, not in the constraints, so sign-off
keeps the kit's and the constraints' own limits.

Setup margin before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's repair on the global routes works to a setup margin of 1.5 ns.
The routed extraction reads each gate of the deepest top paths 20 to 30%
slower than the global-route estimate: the timebase's rate correction
(``rate_corr + 2 * midpoint`` and its clamp, 22 gates) was repaired to
+0.274 ns there and read -1.019 ns after routing in a release candidate, and
the ECO's reroutes of its resized gates then lost another 1.2 ns in the
crowded band. With the margin it reached +0.831 ns at the global route and
+0.467 ns after routing, so the ECO does not touch it (runs/release-2.0.rst
and the candidates' record).

Floorplan and spares
~~~~~~~~~~~~~~~~~~~~

The partition's outline is derived again for 56% starting utilization from
the gated netlist's cell area, and the chip floorplan, its channels and the
pad ring follow from it. The band's SRAM row sets the narrowest die: a
partition narrower than about 1,004 um leaves the four band SRAMs no room,
while the north pads would bind only below about 878 um. The full flow adds
spare groups after global placement, as release 1.1's ECO did: about 2% of
the top's cells in the band and the south channel, and about 1% of each
partition's cells spread over its core. Each group holds two inverters, NAND2,
NOR2, AND2, OR2, MUX2, XOR2, a scan flop and a diode, with inputs on tie
cells and the gates under dont_touch.

