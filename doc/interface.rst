Ilvaite-CBG ports and registers
===============================

The chip is seen through its pads, its SPI register space and the FlexRay
streams on its branches. Inside the chip, the four partitions are seen through
the ports of ``cbg_part``. This document gives all of them fully enough to
verify from. The design itself is described in "Ilvaite-CBG design plan",
and the pad order of every side in "Ilvaite-CBG pinout".

This is revision 3 of the interface, which is the design in rtl/. Release
2.0 builds it from RTL, and release 1.2 built it as a metal-only ECO on the
release 1.1 database. Both read 0xCB600003 as CHIP_ID and behave the same at
every port, so a host cannot tell them apart by register. Revision 3 lets a
write to STATUS with bit 14 set clear QEVENT, keeps the clear in
QUARANTINE_RELEASE, and reads 0xCB600003 as CHIP_ID. Revision 2 (release 1.1,
an ECO on the release 1.0 database) adds the QEVENT bit of STATUS with its
clear in QUARANTINE_RELEASE and reads 0xCB600002. Every other port, register
and protocol is the same in revision 1 (release 1.0). The register tables
mark what is new.

Chip ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Pad side
     - Use
   * - OSC_IN
     - in
     - N
     - CLK_CORE, 120 MHz
   * - CLK_WAKE
     - in
     - N
     - Always-on 4 MHz clock
   * - RST_N
     - in
     - N
     - Asynchronous chip reset, synchronized on entry
   * - OSC_EN
     - out
     - N
     - Enables the external 120 MHz oscillator, low in standby
   * - SCK, CS_N, MOSI
     - in
     - N
     - SPI mode 0 (CPOL 0, CPHA 0), SCK up to 10 MHz
   * - MISO
     - out
     - N
     - SPI data, launched on SCK fall
   * - RxD[15:0]
     - in
     - branch sides
     - Asynchronous receive data, synchronized on entry
   * - TxD[15:0], TxEN_N[15:0]
     - out
     - branch sides
     - Transmit data and enable (low active), valid 2 to 12 ns after OSC_IN
       rises, all 32 within 2 ns of each other, 10 pF
   * - SCAN_CLK, SCAN_EN, TEST_MODE
     - in
     - S
     - Scan
   * - VDD, VSS, IOVDD, IOVSS
     - supply
     - all
     - Core and pad-ring supplies

Branches 0, 1, 8 and 9 are on the west side, 2, 3, 6 and 7 on the north side,
4, 5, 12 and 13 on the east side, and 10, 11, 14 and 15 on the south side.
While TEST_MODE is 1 the scan chains use functional pads. Partition ``p``
shifts in on RxD[4p] and out on TxD[4p], the top core chain runs from MOSI to
MISO and the always-on chain from CS_N to OSC_EN.

FlexRay frames
--------------

Idle and recessive are 1. A frame on RxD or TxD is the TSS (low, 3 to 15
bits), the FSS (one high bit), every byte as a BSS (high, low) followed by 8
data bits MSB first, and the FES (low, high). In the dynamic segment the
sender then holds the bus low (DTS) and ends with one high bit. Every byte is
sent MSB first and the header comes first.

.. list-table:: Header (40 bits, bit 39 sent first)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 39
     - Reserved, 0
   * - 38
     - Payload preamble indicator
   * - 37
     - Null frame indicator (1 for a normal frame)
   * - 36
     - Sync frame indicator
   * - 35
     - Startup frame indicator
   * - 34:24
     - Frame ID
   * - 23:17
     - Payload length in 2-byte words
   * - 16:6
     - Header CRC
   * - 5:0
     - Cycle count

The payload has twice the payload length in bytes (0 to 254), and the trailer
is the 3-byte frame CRC. Both CRCs are computed MSB first with a shift
register that is preset to the initial value, with no final inversion.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - CRC
     - Polynomial
     - Preset
     - Covers
   * - Header CRC-11
     - x\ :sup:`11` + x\ :sup:`9` + x\ :sup:`8` + x\ :sup:`7` + x\ :sup:`2` + 1
       (0x385)
     - 0x01A
     - Sync and startup indicators, frame ID, payload length (20 bits)
   * - Frame CRC-24
     - 0x5D6DCB
     - 0xFEDCBA
     - The 5 header bytes and the payload

For example, a frame with sync and startup indicators set, frame ID 5 and
payload length 2 has the header CRC 0x162.

SPI
---

The host talks to the chip in SPI mode 0. MOSI and CS_N change 5 to 40 ns
after SCK falls and are sampled on SCK rise. MISO is launched on SCK fall. A
transfer starts with CS_N falling and ends with CS_N rising, and every field
is sent MSB first.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Field
     - SCK rises
     - Content
   * - Command
     - 1 to 8
     - 0x03 read, 0x02 write. Any other command is ignored and refused.
   * - Address
     - 9 to 24
     - 16-bit word address of the first word
   * - Turnaround (read)
     - 25 to 32
     - MISO is 0
   * - Data
     - 25 on for a write, 33 on for a read, 32 per word
     - Words MSB first while CS_N stays low. The address increments after
       every word.

MISO shifts out the status byte during the command and 0 during the address
and turnaround. Bit 7 is valid before the first SCK rise, the other bits are
launched on SCK falls 1 to 7. Read data starts with the fall after rise 32.

.. list-table:: Status byte
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - 7
     - Core ready (core reset released and not in standby)
   * - 6
     - Previous transfer accepted, because at least one word was completed
       and none was refused. A read word is completed when its data is
       loaded, at the last turnaround rise or the last rise of the word
       before, so the extra word that a burst fetches counts too.
   * - 5
     - Previous transfer refused, because some word or the command was
       refused
   * - 4
     - Refused because the core was in reset or standby
   * - 3
     - Refused because the target partition was stopped
   * - 2
     - Refused because read data was late, or a write was not answered in
       time
   * - 1:0
     - 01

"Previous transfer" covers every word since the last status byte was sent.
After RST_N the status reads as "previous refused, core in reset" (bits 5 and
4 set) until a transfer completes.

A write word is performed when its 32nd bit arrives. A read word is requested
when the address is complete, and every further word of a burst is requested
when the word before it starts shifting. The word must be ready by the last
turnaround rise (or the last rise of the previous word). At 10 MHz that
leaves the core 57 CLK_CORE cycles after both crossings, and the core answers
within the latencies listed below. A refused word is not written,
and a refused or late read word is shifted out as 0. A word is refused when:

- the core is in reset or standby when the word is decided,
- its address lies in a partition that is stopped, or not yet open (a
  partition opens to the host once the guardian's QUARANTINE write after
  ``part_ready`` has been sent),
- it is a write to a partition's QUARANTINE register,
- its read data is not ready in time (a partition answer later than 44
  cycles is given up),
- a write is not answered within 15 SCK cycles, or arrives while the previous
  word's request is still open.

An SPI frame in which CS_N falls and SCK rises at least once wakes the chip
after a standby request. A CS_N pulse without SCK does not. The waking transfer
itself is refused, because the core is still in standby or reset.

A refusal that only the bridge finds for the last write of a frame (the
target partition stops, or is not yet open, while the write crosses to the
core) arrives after CS_N has risen, and it is shown in the status of the
frame after next. Every other refusal of a last write shows in the next
status byte; a refused write to a partition's QUARANTINE register sets bit 5
alone (0xA1).
The outcome flags are cleared at the first SCK edge of a frame, and only while
CS_N is low, so SCK traffic to another target does not clear them. A frame
that carries no word shows bit 6 as 0. A bare status poll with command 0x00 is
an unknown command, so the next status shows it as refused (0xA1 when the core
is ready). After RST_N the first status byte is 0x31.

Every read frame fetches one word beyond the last word that you clock out,
because the next word is requested when the current one starts shifting. That
read has the same effects as any other, which is why no register is cleared
by a read. A host write that requests standby is reported as accepted in the
status of the next frame.

.. list-table:: Read latency in the core
   :header-rows: 1
   :widths: 40 60

   * - Address
     - CLK_CORE cycles from the request seen to the answer
   * - Chip register
     - 4
   * - Schedule entry
     - 6
   * - Partition register
     - about 17, up to about 54 behind a QUARANTINE write with the
       partition's full 40 cycles
   * - Unmapped
     - about 2, read 0, write ignored and accepted

Address map
-----------

The SPI address is a 16-bit word address and every word has 32 bits.
Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Address
     - Content
   * - 0x0000 to 0x00FF
     - Chip registers
   * - 0x1000 to 0x17FF
     - Schedule entry of frame ID = address[10:0]
   * - 0x8000 + 0x1000 p + a
     - Partition ``p`` (0 to 3), partition word address ``a`` (0x000 to 0xFFF)

Chip registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - CHIP_ID
     - RO
     - 0xCB600003
     - Revision 3. Revision 2 (release 1.1) reads 0xCB600002 and revision 1
       (release 1.0) 0xCB600001.
   * - 0x01
     - CONTROL
     - RW
     - 0x000001F0
     - [0] standby request (write 1, reads 0), [7:4] run bit of partition p
       (1 run, 0 stopped), [8] guardian enable. A write sets every field, so
       write 0x1F1 to request standby with every partition running.
   * - 0x02
     - STATUS
     - RO, W1C
     -
     - [3:0] ``part_ready``, [5:4] timebase state (0 UNSYNC, 1 INTEGRATING,
       2 SYNC), [13:8] cycle, [14] QEVENT (revision 2, write 1 to clear from
       revision 3, see below), [26:16] slot (0 in the symbol window and NIT).
       A write changes no other bit.
   * - 0x03
     - QUARANTINE
     - RO
     - 0
     - [15:0] quarantined branches
   * - 0x04
     - QUARANTINE_RELEASE
     - W
     -
     - Write 1 in bit b to release branch b and clear its counter. Write 1
       in bit 16 to clear QEVENT (revision 2). Reads 0.
   * - 0x05
     - FAULT_THRESHOLD
     - RW
     - 3
     - [3:0] original faults that quarantine a branch, 0 never
   * - 0x06
     - FU_WINDOW
     - RW
     - 2
     - [3:0] cycle starts for which the follow-up window stays open, 0
       keeps it closed
   * - 0x08
     - MACROTICK
     - RW
     - 120
     - [9:0] microticks per macrotick
   * - 0x09
     - STATIC_SLOT
     - RW
     - 50
     - [9:0] macroticks per static slot
   * - 0x0A
     - STATIC_SLOTS
     - RW
     - 60
     - [10:0] static slots per cycle
   * - 0x0B
     - ACTION_POINT
     - RW
     - 3
     - [5:0] action point offset in macroticks
   * - 0x0C
     - MINISLOT
     - RW
     - 5
     - [5:0] macroticks per minislot
   * - 0x0D
     - MINISLOTS
     - RW
     - 200
     - [10:0] minislots per cycle
   * - 0x0E
     - SYMBOL_WINDOW
     - RW
     - 20
     - [9:0] macroticks
   * - 0x0F
     - CYCLE_LENGTH
     - RW
     - 5000
     - [13:0] macroticks per cycle, the NIT takes the rest
   * - 0x10
     - OFFSET_CORR
     - RO
     - 0
     - Signed microticks, last offset correction (positive lengthens the NIT)
   * - 0x11
     - RATE_CORR
     - RO
     - 0
     - Signed microticks per double cycle, current rate correction
   * - 0x12
     - SYNC_VALUES
     - RO
     - 0
     - [3:0] values in the last offset midpoint, [11:8] values in the last
       rate midpoint
   * - 0x20 + b
     - ORIG_FAULTS
     - RO
     - 0
     - [3:0] original-fault counter of branch b

QEVENT (STATUS[14], revision 2) tells the host that a branch has been
quarantined since it last looked. It is set in the cycle after any QUARANTINE
bit goes from 0 to 1, that is when ``quarantine`` has a bit set that
``quarantine_previous`` does not have. It then stays set through further
faults and quarantines until the host clears it with either of two writes:

- A write to STATUS with bit 14 set (revision 3), for example 0x00004000.
  The other bits of the write are ignored, as they are for every write to
  STATUS, so no other field or register changes. A write to STATUS with bit
  14 clear changes nothing.
- A write to QUARANTINE_RELEASE with bit 16 set (revision 2), which the
  register block takes from the bridge's held ``access_data[16]``. A write
  without bit 16 leaves QEVENT as it is, and bits 15:0 of the write release
  branches as before. Revision 3 keeps this clear, so a driver written for
  revision 2 works unchanged.

A new quarantine in the cycle of either clear wins, and QEVENT stays set. The
core reset clears QEVENT, so it reads 0 after RST_N, after every standby exit
and whenever the core reset is asserted. Revision 1 reads STATUS[14] as 0, and
revisions 1 and 2 ignore every write to STATUS, bit 14 included.

The defaults give a 5 ms cycle of 5,000 macroticks of 1 us: a static segment
of 60 x 50 macroticks, a dynamic segment of 200 x 5 macroticks, a symbol window
of 20 macroticks and a NIT of 980 macroticks. The signed registers are sign
extended to 32 bits.

A configuration must keep MACROTICK at 2 or more, STATIC_SLOTS at 1 or more
and ACTION_POINT below STATIC_SLOT. Every slot and minislot must last at least
9 cycles, and the NIT must be longer than 650 cycles plus two macroticks, so
that the midpoint can run in it.

Schedule entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 3:0
     - Owner branch (global)
   * - 4
     - Enabled
   * - 7:5
     - Repetition exponent r
   * - 13:8
     - Base cycle
   * - 20:14
     - Payload length in words
   * - 21
     - Sync frame expected
   * - 22
     - Startup frame expected

Bits 31:23 have no effect and read back as written. An entry applies in cycle c when c mod 2\ :sup:`r`
equals the base cycle mod 2\ :sup:`r`. The schedule SRAMs are not cleared
by a reset, so you must write every entry that the timebase can reach before
the timebase synchronizes. The guardian enable bit is set at reset, but
nothing is enforced before synchronization.

Partition registers
~~~~~~~~~~~~~~~~~~~

The partition word address is 12 bits wide. Unmapped addresses (including
0x005 to 0x007, 0x030 to 0x3FF and 0x800 to 0xFFF) read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Addr
     - Name
     - Access
     - Content
   * - 0x000
     - INFO
     - RO
     - [31:16] 0xCB01, [9:8] ``part_id``, [3:0] FAULT_LOG_DEPTH
   * - 0x001
     - STATUS
     - RO, W1C
     - [0] armed, [1] QUARANTINE written since reset, [2] the current
       slot's descriptor was complete, [3] up-bus overflow (sticky, cleared
       by writing 1 to this bit, never by a read, and kept when an overflow
       falls in the cycle of the write), [7:4] ``rly_ok``. Armed is [1] and
       [2] together.
   * - 0x002
     - BLANK_HOLDOFF
     - RW
     - [7:0] receive blanking after TxEN_N rises, in cycles, reset 48
   * - 0x003
     - QUARANTINE
     - RW
     - [3:0] branches held with ``rly_ok`` low. Only the guardian writes it,
       and a host write over SPI is refused.
   * - 0x004
     - HOST_LOCK
     - RW
     - [3:0] capture lock per branch
   * - 0x008 + b
     - CAPTURE_STATUS
     - RO
     - [31] a frame has been handed over since reset, [30] readable slot,
       [15:0] handover count
   * - 0x00C + b
     - FAULT_COUNT
     - RO, write clears
     - [4] overflow, [3:0] faults logged (saturating at 15)
   * - 0x010 + 8b + i
     - FAULT_ENTRY
     - RO
     - Entry i of branch b, 0 for i at or above FAULT_LOG_DEPTH
   * - 0x400 to 0x5FF
     - SRAM0
     - RW
     - Capture SRAM 0 (local branches 0 and 1)
   * - 0x600 to 0x7FF
     - SRAM1
     - RW
     - Capture SRAM 1 (local branches 2 and 3)

A fault log entry reads as [20] origin (1 follow-up), [19:17] fault class,
[16:6] slot ID and [5:0] cycle of the applied descriptor at detection. The log
keeps the first FAULT_LOG_DEPTH faults. A fault that finds the log full sets
the overflow bit, and the count goes on to 15. Any write to FAULT_COUNT clears
the branch's entries and count. A fault in the same cycle as the clear is kept
as entry 0.

.. list-table:: Fault classes
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Class
     - Detected when
   * - 0
     - Coding
     - A TSS, FSS, BSS, FES or DTS rule is broken, or a low phase is longer
       than 75 bits
   * - 1
     - Header CRC
     - The header CRC does not match
   * - 2
     - Frame CRC
     - The frame CRC does not match (reported at the FES)
   * - 3
     - Babbling
     - A TSS or symbol from a branch that does not own the static or dynamic
       slot, a frame in the symbol window, or activity in the NIT
   * - 4
     - Masquerade
     - The owner's frame ID differs from the slot ID
   * - 5
     - Cycle
     - The frame's cycle count differs from the slot's cycle
   * - 6
     - Length
     - In the static segment, the payload length differs from the entry
   * - 7
     - Flags
     - The sync or startup indicator differs from the entry

Capture
~~~~~~~

Each branch has two 128-word slots in its SRAM. Word ``w`` of local branch
``b``, slot ``s`` is at partition address 0x400 + 0x200 (b >> 1) + 0x100 b[0]
+ 0x80 s + w. A frame is stored as its byte stream, header first, then the
payload and the 3 frame CRC bytes, four bytes per word with the first byte in
[31:24]. A last word with fewer than four bytes is padded with zero bytes. The
largest frame (262 bytes) takes 66 words.

The writer fills the slot that is not readable. When a frame ends with header
and frame CRC good, the writer hands the slot over 1 to 3 cycles after the FES:
the readable slot becomes the written one and the handover count increments.
A frame with a coding error or a header or frame CRC failure is not handed
over. A schedule fault (classes 3 to 7) does not stop the handover. The readable slot is 0
after reset, so the first frame goes to slot 1 and CAPTURE_STATUS then reads
0xC0000001.

While HOST_LOCK[b] is set, the readable slot is never handed back. New frames
keep going into the other slot and are not handed over until you clear the
lock, after which the next good frame is handed over. To read a frame
consistently, set the lock, read CAPTURE_STATUS for the readable slot, read
the words in one burst and clear the lock. Without the lock, compare the
handover count before and after the burst.

Partition ports
---------------

All outputs of ``cbg_part`` are registers with quiet reset values (``rly_ok``
0, ``rly_stream`` 1, ``up_valid`` 0, ``up_request`` 0, ``up_data`` 0,
``txen_n`` 1, ``txd`` 1). Cycle numbers count ``clk`` cycles, and "cycle R"
is the cycle in which a beat is on the input.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Rule
   * - ``clk``
     - in
     - 1
     - CLK_CORE from below the chip clock gate, before the partition's own
       gate (SCAN_CLK in TEST_MODE, muxed at the chip)
   * - ``clk_en``
     - in
     - 1
     - Enable of the partition's clock gate, registered at the top
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset request from the top
   * - ``part_id``
     - in
     - 2
     - Partition index, tied per instance
   * - ``part_ready``
     - out
     - 1
     - Second flop of the partition's reset synchronizer. Rises at the
       second gated edge after ``rst_n`` rises. A beat is accepted from the
       first cycle after the rise.
   * - ``rxd``, ``txd``, ``txen_n``
     - in, out
     - 4 each
     - Branch pads of local branches 0 to 3
   * - ``rly_stream``
     - out
     - 4
     - E3 register, 2-of-3 vote. Held 1 while blanked or in reset.
   * - ``rly_ok``
     - out
     - 4
     - E3 register. The rise and fall rules are given in "Ilvaite-CBG design
       plan" (Checks and faults).
   * - ``rly_in_data``, ``rly_in_en``, ``rly_in_src``
     - in
     - 1, 1, 4
     - Merge outputs (E4). For a local branch with global index g, TxEN_N is
       0 and TxD is ``rly_in_data`` at E5 when ``rly_in_en`` is 1 and
       ``rly_in_src`` is not g. TxEN_N falls only after ``rly_in_en`` has
       been seen low once since reset.
   * - ``slot_start``
     - in
     - 1
     - One-cycle strobe at every slot boundary (static slot, dynamic slot,
       symbol window, NIT)
   * - ``slot_data``, ``slot_valid``
     - in
     - 8, 1
     - Descriptor of the next slot in six beats, in the six cycles right
       after ``slot_start``
   * - ``req_data``, ``req_valid``
     - in
     - 8, 1
     - Register requests in byte beats. ``req_data`` is shared by all four
       partitions, ``req_valid`` is per partition.
   * - ``up_request``
     - out
     - 1
     - High while a message is waiting
   * - ``up_grant``
     - in
     - 1
     - One-cycle grant from the top's arbiter
   * - ``up_data``, ``up_valid``
     - out
     - 8, 1
     - Messages in byte beats, header first
   * - ``fu_window``
     - in
     - 1
     - Follow-up window from the guardian
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     -
     - 1 each
     - Scan. ``test_mode`` opens the clock gate and bypasses the reset
       synchronizer. ``scan_out`` is tied low in RTL.

Until ``part_ready`` rises, the top sends the partition no beat and ignores
its ``rly_*`` and ``up_*`` outputs. The same holds while the partition is
stopped. The top takes a partition as active from the cycle after
``part_ready`` rises (``part_active``, a register) and from then on sends it
``slot_start`` and ``slot_valid``. ``rly_in_*``, ``req_data`` and
``fu_window`` go to every partition unmasked. ``req_valid`` is raised only for
an active partition, and the guardian's QUARANTINE write goes first.

.. list-table:: Timing at the partition ports
   :header-rows: 1
   :widths: 44 56

   * - Event
     - Result
   * - ``rst_n`` rises with ``clk_en`` high
     - ``part_ready`` rises at the second gated edge, together with the
       release of every partition register
   * - ``slot_start`` in cycle S
     - Applied descriptor in cycle S+1
   * - QUARANTINE write, last beat in cycle R
     - Armed from R+2 if a complete descriptor is applied
   * - Register write, last beat in cycle R
     - New value from R+2. A fault-log clear acts at the end of R+1, an SRAM
       write reaches the SRAM at the end of R+2 (R+3 behind a capture write).
   * - Register read, last beat in cycle R
     - ``up_request`` from R+3
   * - SRAM read, last beat in cycle R
     - ``up_request`` from R+6, or R+7 behind a capture write
   * - ``up_grant`` in cycle G
     - Header on ``up_data`` in G+2, then one beat per cycle
   * - ``rly_in_*`` in cycle N (E4)
     - ``txd`` and ``txen_n`` change at the edge that ends cycle N (E5)

Descriptor beats
~~~~~~~~~~~~~~~~

The six beats after ``slot_start`` describe the next slot. The partition
applies them at the following ``slot_start``, and only if all six were
received since that slot's ``slot_start``. Beats are counted only after a
``slot_start`` has been seen since reset, so a release in the middle of a
descriptor never applies a partial one.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Beat
     - Bits
   * - 0
     - [7:6] segment (0 static, 1 dynamic, 2 symbol window, 3 NIT), [5]
       startup mode, [2:0] slot ID [10:8]
   * - 1
     - Slot ID [7:0]
   * - 2
     - [5:0] cycle count of the slot
   * - 3
     - [7] owner valid (entry enabled, cycle filter passed, guardian
       enabled), [3:0] owner branch (global)
   * - 4
     - [6:0] payload length in words
   * - 5
     - [1] sync frame expected, [0] startup frame expected

Unused bits are 0. Consecutive ``slot_start`` strobes are at least 8 cycles
apart. When the slot that actually starts differs from the one announced
(after the timebase is loaded, after a configuration change, or when a
transmission overruns the dynamic segment), a second ``slot_start`` follows 8
cycles later, so the right descriptor is applied. Startup mode is set while
the timebase is not in SYNC or the guardian is disabled. In startup mode the
merge relays first come in every segment and only content checks run.

Requests
~~~~~~~~

A read is two beats and a write six. The beats of one request are consecutive
with ``req_valid`` high, and back-to-back requests need no gap. ``req_valid``
low in the middle drops the request.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Beat
     - Bits
   * - 0
     - [7:6] opcode (1 read, 2 write), [3:0] address [11:8]
   * - 1
     - Address [7:0]
   * - 2 to 5
     - Write only: data [31:24], [23:16], [15:8], [7:0]

A request with opcode 0 or 3 is taken as two beats and ignored. A read is
answered by one READ_RESP message and a write is not answered. The top sends
at most one outstanding read per partition, and the response must reach the
top's bridge within 40 cycles of the request's last beat. A register write
takes effect two cycles after its last beat.

Up messages
~~~~~~~~~~~

The partition queues whole messages and raises ``up_request`` while one is
waiting. ``up_request`` lags the queue by one cycle and stays high for one
cycle after the last message was taken. A grant is taken while idle or in the
last beat of the previous message, and any other grant is ignored. The top
skips a partition that sends no first beat within 8 cycles of its grant, or
stops in the middle of a message, and drops that message, as it drops a
message of unknown type. A one-cycle ``up_grant`` in cycle G puts the header of the oldest
message on ``up_data`` in cycle G+2, followed by the other beats in
consecutive cycles with ``up_valid`` high. A read response always leaves
first. The top grants one partition at a time and never again before the last
beat of the granted message has arrived.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Type
     - Beats
     - Layout
   * - READ_RESP
     - 5
     - Header {3'd1, 5'd0}, then data [31:24], [23:16], [15:8], [7:0]
   * - FAULT
     - 4
     - Header {3'd2, local branch [1:0], origin (1 follow-up), 2'b0},
       {class [2:0], slot [10:6]}, {slot [5:0], cycle [5:4]},
       {cycle [3:0], 4'b0}
   * - SYNC
     - 6
     - Header {3'd3, local branch [1:0], startup, sync, 1'b0},
       {5'b0, frame ID [10:8]}, frame ID [7:0], {2'b0, cycle [5:0]},
       age [15:8], age [7:0]

The partition holds one read response and one FAULT and one SYNC message per
branch. A message that finds its holder occupied is dropped and sets
STATUS[3]. Messages that arise in the same cycle leave in the order faults of
branches 0 to 3, then sync frames of branches 0 to 3.

A SYNC message is sent for every frame with good header and frame CRC whose
sync or startup indicator is set and for which no fault was reported. In
startup mode the schedule checks do not run, so this includes frames from
branches that do not own the slot. A frame with a reported fault, such as a
babbling frame or a wrong cycle count, sends no SYNC message. Its age is the number of cycles from the E3 cycle in
which ``rly_stream`` first showed the TSS low level to the cycle in which the
header is on ``up_data``, saturating at 0xFFFF. A FAULT message carries the
slot ID and cycle of the descriptor applied at detection and the level of
``fu_window`` at detection.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - Capture write and host read on one capture SRAM
     - The capture write goes first and the host access waits one cycle. A
       host access that has waited goes before any further capture write, so
       it waits at most one cycle. A host read of the word being written in
       the same cycle returns the new word. That can only happen in the slot
       that is not readable.
   * - Capture write and host write on one word
     - The host write is performed after the capture write, so the host's
       value stays.
   * - Schedule prefetch and host access on one schedule SRAM
     - The prefetch goes first, and a host access waits while a slot
       boundary is being served. A host write to the entry of the next slot
       after its prefetch takes effect at that entry's next use.
   * - Handover of capture slots during a host burst read
     - With HOST_LOCK set there is no handover. Without it, the handover can
       fall between two words of a burst, and the handover count tells you.
       A single word is always read whole.
   * - Register access to a stopped or not-ready partition
     - Refused before it reaches the partition. No write is performed, read
       data is 0 and status bit 3 is set. A read that is already on its way
       when the partition stops is refused as well.
   * - SPI transfer cut by RST_N
     - The word in progress is not performed. Words performed before RST_N
       stay. The next status byte reads "previous refused, core in reset".
   * - SPI transfer cut by CS_N rising
     - A write word with fewer than 32 bits is dropped without a refusal.
       The words completed before are reported in the next status byte.
   * - SPI transfer during standby entry
     - Words decided before the core reset is asserted are performed. Every
       later word is refused with status bit 4.
   * - Wakeup during standby entry
     - Before OSC_EN falls, the entry is aborted. The core reset is asserted
       if it was not yet and then released without the settle count, so the
       core always restarts from reset values. After OSC_EN has fallen, the
       normal exit with the settle count follows.
   * - Fault messages from several partitions and a read response
     - Each partition sends its read response before its reports. The top's
       arbiter grants one partition at a time, preferring a partition that
       owes a read response, then in turn from the last grant, so the order
       between partitions is otherwise free. Each fault's origin tag is fixed
       at detection by the level of ``fu_window``, which rises once the first
       original fault has reached the guardian. The order can therefore
       change the tag only of a fault detected in the few cycles in which an
       original report waits behind another partition's message.
   * - Rises of ``rly_ok`` on several branches
     - Outside startup mode only the owner's rise counts. In startup mode and
       in the symbol window the lowest branch index wins among rises in the
       same cycle. A later rise is ignored until the relay ends, except a
       rise in the very cycle in which the source's ``rly_ok`` falls, which
       starts the next relay.
   * - QUARANTINE write and other requests after ``part_ready``
     - The guardian's QUARANTINE write goes first. The bridge sends nothing
       else to that partition until it has been sent, and the host sees the
       partition as stopped until then.
   * - QUARANTINE writes and host accesses on the request bus
     - The guardian goes first, but a waiting host access lets at most one
       QUARANTINE write pass before it. A QUARANTINE write to an inactive
       partition is dropped.
   * - Burst read and STATUS[3]
     - A burst read fetches one word beyond its end. No partition register is
       cleared by a read, so that fetch changes nothing. STATUS[3] is
       cleared only by writing 1 to it.
   * - Fault and clear of the fault log in one cycle
     - The fault is kept as entry 0 and the count reads 1.
   * - New quarantine and a QEVENT clear in one cycle
     - The set wins over either clear, the STATUS write with bit 14 set
       (revision 3) and the QUARANTINE_RELEASE write with bit 16 set
       (revision 2). QEVENT stays 1, so no quarantine goes unreported. Read
       STATUS again after a clear to see a later event.
   * - STATUS clear and QUARANTINE_RELEASE clear in one cycle (revision 3)
     - Cannot happen. The register block receives at most one write a cycle
       and a write has one address, so the two clears always fall in
       different cycles and each takes effect in its own.
   * - STATUS write with bit 14 clear and a new quarantine in one cycle
       (revision 3)
     - The write changes nothing, so the quarantine sets QEVENT as it would
       without it.
   * - Register write and the core reset in one cycle
     - The reset wins. It holds the bridge and the register block in reset,
       so the write is not performed, and QEVENT reads 0 after the reset
       whether a quarantine, a clear or both fell in that cycle. The reset
       clears the guardian's quarantine as well, so no event is set for the
       branches it released.
