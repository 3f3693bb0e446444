Ilvaite-CBG integration notes
=============================

Ilvaite-CBG is a 16-branch FlexRay active star coupler with a central bus
guardian in IHP SG13G2. On a board it sits between 16 bus drivers, one per
branch, and a host that configures it over SPI. Four identical partitions
receive and check four branches each, and the top relays the slot owner's
stream to the other fifteen branches. The chip needs a 120 MHz oscillator that
it can switch off, an always-on 4 MHz clock and a reset. These notes are for
you if you place the chip on a board or put its views into a larger flow. The
behaviour at the pins and registers is specified in "Ilvaite-CBG ports and
registers", the design in "Ilvaite-CBG design plan", and the measured stop,
restart and reset behaviour in "Ilvaite-CBG stop, restart and reset results".

Both levels are signed off by release 1.0, one ``make signoff`` from a clean
checkout of commit 987d0d5 (run record runs/release-1.0.rst), and the ECO'd
chip of release 1.1 by one ``make signoff`` from a clean checkout of commit
6b49af9 (runs/release-1.1.rst), and the chip of release 1.2 by one ``make
signoff`` from a clean checkout of commit 4394723 (runs/release-1.2.rst),
and release 2.0, built again from RTL, by one ``make signoff`` from a clean
checkout of commit da8c66f (runs/release-2.0.rst), and release 2.1 by one
``make signoff`` from a clean checkout of commit 36148c3
(runs/release-2.1.rst), and release 2.2 by one ``make signoff`` from a clean
checkout of commit 62428f7 (runs/release-2.2.rst); sections Release 2.2,
Release 2.1, Release 2.0, Release 1.2 and Release 1.1 give what changed. Every figure
below names the run that measured it. Most come from run chip-27 (RTL of
commit ba12303, scripts of commit 919e622 up to the route, ECO of commit
dad8602) and part-13, the partition's (partition flow of commit 03f6b55).
The release rebuilt both from scratch and gave the same partition and the
same chip up to the ECO, whose antenna rounds then differed. The release's
own figures are in its record and the README.

Release 2.2
-----------

Release 2.2 mends one fault of release 2.1 in the timebase and adds no
function. It reads 0xCB600003 as CHIP_ID, and its register map and pinout
are those of release 2.1.

- Each rate spread event now shortens or lengthens a macrotick by the sign
  of the RATE_CORR whose magnitude reached it, also when the rate midpoint
  loads a RATE_CORR of the other sign in the same clock cycle (the plan's
  Timebase and clock synchronization section). Release 2.1 moved that one
  microtick the wrong way, so its timebase ran 2 microticks off until the
  next offset correction, and the deviations and OFFSET_CORR of the next
  double cycle were off by 2.

The partition is unchanged, and the chip was built again from RTL. The run's
figures (runs/release-2.2.rst, run rel-2.2c): chip power 34.1 mW, 1.1 mW more
than release 2.1 in the clock network; setup at slow +0.580 ns (shift) and
+0.881 ns (func); hold at fast +0.062 ns; TxD/TxEN_N valid 3.197 to 9.760 ns
after OSC_IN with a spread of 1.647 ns at slow; CLK_CORE insertion 4.396 ns
at slow. The die and the pad positions are those of release 2.1, and
"Ilvaite-CBG pinout" is written from this run's database.

Release 2.1
-----------

Release 2.1 mends three faults of release 2.0 and adds no function. It reads
0xCB600003 as CHIP_ID, and its register map and pinout are those of release
2.0. The mends change what a network sees:

- A frame that a node starts right after the channel idle delimiter that
  follows a frame relayed to its branch is relayed. Release 2.0 dropped every
  frame that began 2 to 13 bits after TxEN_N rose on the branch (with
  BLANK_HOLDOFF 48). The blanked time now counts toward channel idle (the
  plan's Blanking section).
- A frame in the owner's slot whose cycle count is wrong and whose length or
  flags are also wrong is cut at the end of its header, as a length or flags
  mismatch alone is. The fault log still holds the cycle fault only. Release
  2.0 relayed such a frame over the following slots.
- Faults of a quarantined branch no longer open the follow-up window, so a
  quarantined babbler no longer keeps other branches' faults from counting
  as original ones (the plan's Guardian section). Its own fault count still
  counts and saturates.

Both levels were built again from RTL. The run's figures against release 2.0
(runs/release-2.1.rst): chip power 33.0 mW, setup at slow +0.411 ns (func),
hold at fast +0.057 ns, TxD/TxEN_N valid 3.216 to 9.744 ns after OSC_IN with
a spread of 1.589 ns at slow, CLK_CORE insertion 4.444 ns at slow. The die is 2,880.96 x 2,506.14 um,
1.92 um wider than release 2.0's, so most pads on the north, south and
east sides sit at other positions (the west side's do not); each pad keeps
its side, and "Ilvaite-CBG pinout" is written from this run's database.

Release 2.0
-----------

Release 2.0 has exactly the function of revision 3. It reads 0xCB600003 as
CHIP_ID, and its register map and every behaviour at the ports are those of
release 1.2, so a host cannot tell 2.0 from 1.2 by register and a driver
written for 1.2 runs unchanged. Release 2.0 gates the register clocks inside
both levels to save power and is built again from RTL, so its layout, views
and timing figures are its own. It is signed off by one ``make signoff``
from a clean checkout of commit da8c66f (run record runs/release-2.0.rst);
the figures below are that run's.

.. csv-table:: Release 2.0 against release 1.2 (run release-2.0)
   :header-rows: 1

   "Figure","Release 1.2","Release 2.0","Source"
   "Chip power, workload at 120 MHz, typical","99.1 mW","33.8 mW","Sign-off run"
   "Partition power","19.6 mW","5.09 mW","Sign-off run"
   "Pad ring power","3.18 mW","3.18 mW","power_breakdown.py on the sign-off run"
   "Die","2,928.0 x 2,532.6 um","2,879.04 x 2,506.14 um","Sign-off run"
   "Setup at slow: func, standby, shift","+0.087, +1.570, +0.799 ns","+0.517, +2.278, +0.581 ns","Sign-off run"
   "Hold at fast: func, standby, shift","+0.072, +0.112, +0.072 ns","+0.054, +0.121, +0.054 ns","Sign-off run"
   "CLK_CORE insertion from OSC_IN, slow / fast","4.186 / 1.717 ns","4.332 / 1.768 ns","check_clocks"
   "CLK_CORE skew chip-wide, slow / fast","0.299 / 0.112 ns","0.375 / 0.155 ns","check_clocks"
   "SCK skew, slow","0.450 ns","0.385 ns","check_clocks"
   "TxD/TxEN_N valid after OSC_IN","3.163 to 9.559 ns","3.193 to 10.037 ns","check_output_window"
   "TxD/TxEN_N spread, slow","1.561 ns","1.931 ns","check_output_window"
   "Static IR drop over both levels, worst rail","0.473%","0.168%","check_ir_sum"

What changes for you:

- The supply current falls by about two thirds at the same workload; size
  the core supply for 33.8 mW at the typical corner instead of 99.1 mW.
- The die is 2.7% smaller, so the pad positions move; each pad keeps the
  side that the plan gives it (``check_floorplan_chip``). "Ilvaite-CBG pinout" is written from the release 2.0 run's
  database.
- TxD and TxEN_N stay within their 2 to 12 ns window after OSC_IN, but the
  spread between the branches grows to 1.931 ns at slow (limit 2 ns).
- The hand-off views (``make chip-views``) are those of the 2.0 chip. The
  partition's ports are unchanged, and its clock insertion at the slow corner
  grows from 1.86 to 1.96 ns with the gate level, which the chip's tree takes
  into account.
- The top holds 234 spare cells in 18 groups and each partition 104 in 8, for
  a later metal-only change.

Release 1.2 (revision 3)
------------------------

Release 1.2 is change request CR-2, made in the metal and via layers of the
release 1.1 chip (run record runs/release-1.2.rst). No cell was added,
removed, moved or resized, so the base layers, the partition, pads, pinout,
die, supplies, clocks and port budgets are those of release 1.1. What changes
for you:

- A write to STATUS (0x02) with bit 14 set clears QEVENT, and a write with
  bit 14 clear changes nothing. The other bits of a STATUS write are ignored
  as before. The QUARANTINE_RELEASE clear with bit 16 stays, so a revision 2
  driver works unchanged, and a new quarantine still wins over either clear
  in the same cycle. "Ilvaite-CBG ports and registers" (Registers, QEVENT)
  gives the whole behaviour.
- CHIP_ID reads 0xCB600003. Read CHIP_ID to tell the three revisions apart.
- 293 spare cells remain for a later metal-only change. The change took six
  gates of the group ``spare_01`` in the north band (an AND2, a NAND2, a NOR2,
  an inverter, the mux and the OR2), whose unused inputs stay tied.
- The hand-off views (``make chip-views``) are those of the 1.2 chip.

The new logic decodes the STATUS write from the 1.1 patch's address decode,
the read-data side's decode of address bits 1 and 0, the write strobe and
write data bit 14, and ORs it into QEVENT's clear term. CHIP_ID bit 0 takes
its release 1.0 net again. The change routed 6 new nets and a new branch on 6
existing nets, rerouted the release clear and the group's two tie nets, and
left every other net's wires as they were (16 nets changed in all). The GDS
differs from release 1.1's only on Metal1 to Metal5, Via1 to Via4 and their
fill, and the fill was redone only in the 15 fill tiles that the new wires
cross (``make check-gds-layers-eco2``). Release 1.2's figures, from its
sign-off run and own checks in the release run:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Release 1.2 (release 1.1)
     - Source
   * - Setup at slow, func, standby, shift
     - +0.087, +1.570, +0.799 ns (+0.106, +1.570, +0.799 ns)
     - Sign-off run, release-1.2
   * - Hold at fast, func, standby, shift
     - +0.072, +0.112, +0.072 ns (+0.071, +0.112, +0.071 ns)
     - Sign-off run, release-1.2
   * - MISO at slow, mode func, 20 ns budget
     - +17.791 ns (+17.803 ns)
     - Sign-off run, release-1.2
   * - Power, workload run, typical corner
     - 99.1 mW (99.1 mW)
     - Sign-off run, release-1.2
   * - Static IR drop, chip share, worst rail
     - 0.502% (0.502%)
     - Sign-off run, release-1.2
   * - Cell area of the top
     - 305,705 um² (305,705 um²)
     - Sign-off run, release-1.2
   * - CLK_CORE insertion and skew, slow
     - 4.186 ns, 0.299 ns (4.186 ns, 0.299 ns)
     - check_clocks, release-1.2

The worst path is the same as in release 1.1 (``reg_address[6]`` to
``minislot[2]``). It lost 19 ps, since a new wire beside ``reg_address[6]``
adds 3.1 fF of coupling to it, although no wire of that path changed.

Release 1.1 (revision 2)
------------------------

Release 1.1 is change request CR-1, made as an ECO on the routed release 1.0
chip (run record runs/release-1.1.rst). The partition is release 1.0's, and
the pads, pinout, die, supplies, clocks and port budgets are unchanged. What
changes for you:

- STATUS (0x02) bit 14 is QEVENT. It is set a cycle after any QUARANTINE bit
  rises and held until you write QUARANTINE_RELEASE (0x04) with bit 16 set;
  "Ilvaite-CBG ports and registers" (Registers, QEVENT) gives the whole
  behaviour. In revision 1 the bit reads 0.
- CHIP_ID reads 0xCB600002. Revision 1 reads 0xCB600001, so read CHIP_ID to
  tell the two apart.
- MISO is timed against its 20 ns budget in mode func too (see Port
  budgets), and the route of the core-ready bit to MISO keeps its 8 ns bound.
- The top holds 23 spare groups for a later change in the metal and via
  layers only: 12 in the north band and 11 in the south edge channel, each
  with a NAND2, a NOR2, two inverters, an AND2, an OR2, a 2:1 mux, an XOR2, a
  scan flop with reset (``sg13g2_sdfrbpq_1``), an antenna diode and three
  tie cells (299 cells). Their inputs are tied low and their outputs open.
  The spare flops are on no scan chain, and their clock pins are tied, so
  they are in no clock tree.
- The hand-off views (``make chip-views``) are those of the ECO'd chip.

The ECO added 34 gates and the QEVENT register, 10 antenna diodes and the
spare groups, in sites where it removed 566 fillers. It moved, removed and
resized no other cell, and sign-off's ``frozen`` check finds the ports, pins,
outline, placement and clock tree of release 1.0 unchanged, but for the
QEVENT register's clock pin on a core-tree leaf and the spare flops' tied
clock pins. The GDS differs from release 1.0's only on the layers of the
standard cells and on Metal1 to Metal5 with their vias
(``make check-gds-layers``). Release 1.1's figures, from the ECO's sign-off
run and own checks in the release run:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Release 1.1 (release 1.0)
     - Source
   * - Setup at slow, func, standby, shift
     - +0.106, +1.570, +0.799 ns (+0.185, +1.570, +0.799)
     - Sign-off run, release-1.1
   * - Hold at fast, func, standby, shift
     - +0.071, +0.112, +0.071 ns (+0.071, +0.113, +0.071)
     - Sign-off run, release-1.1
   * - MISO at slow, mode func, 20 ns budget
     - +17.803 ns (not timed in func)
     - Sign-off run, release-1.1
   * - Core-ready route to MISO, 8 ns bound
     - met by +7.351 ns
     - Sign-off run, release-1.1
   * - Power, workload run, typical corner
     - 99.1 mW (99.1 mW)
     - Sign-off run, release-1.1
   * - Static IR drop, chip share, worst rail
     - 0.502% (0.502%)
     - Sign-off run, release-1.1
   * - Cell area of the top
     - 305,705 um² (301,392 um²)
     - Sign-off run, release-1.1
   * - CLK_CORE insertion and skew, slow
     - 4.186 ns, 0.299 ns (4.186 ns, 0.299 ns)
     - check_clocks, release-1.1

Pads and supplies
-----------------

The die is 2,928.00 x 2,532.60 um with 83 pads: 59 signal pads, four VDD/VSS
pairs and eight IOVDD/IOVSS pairs (run chip-27). Each side carries the pads of
its four branches. The north side adds the host, oscillator and reset pads,
and the south side the three test pads. Every pad with its instance, cell,
side, bond-pad centre, supply and test-mode use is listed in "Ilvaite-CBG
pinout", which is written from the final database. On chip-27 the
floorplan check found all 83 pads as that list gives them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Supply
     - Nominal
     - Pairs
     - Use
   * - VDD, VSS
     - 1.2 V
     - 4
     - Core, one pair at the centre of each side
   * - IOVDD, IOVSS
     - 3.3 V
     - 8
     - Pad ring, one pair per four of the 32 bus-driver outputs

The pad ring carries one continuous IOVDD/IOVSS ring, so every pad-ring pair
serves the whole die. You must connect every supply pad. Timing is signed off
at 1.08 V and 125 C (slow) and at 1.32 V and -40 C (fast) on VDD, with the
pads at 3.0 V and 3.6 V.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Value
     - Source
   * - Power, workload run, 120 MHz, typical corner
     - 99.1 mW
     - Sign-off run chip-27 (each partition 19.6 mW in part-13's run)
   * - Static IR drop, chip share
     - 0.404% VDD, 0.502% VSS (limit 1.8%)
     - Sign-off run chip-27, fed at the eight core supply pads
   * - Static IR drop, both levels added
     - 0.439% VDD, 0.473% VSS (limit 3%)
     - check_ir_sum on chip-27 and part-13

The power figure leaves out glitch power, because its activity comes from a
simulation without cell delays, and the IR drop leaves out the pads' own
current.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 30 28

   * - Pin
     - Frequency
     - Source
     - Insertion and skew (chip-27, slow)
     - Target
   * - OSC_IN
     - 120 MHz
     - External oscillator, enabled by OSC_EN
     - 4.189 ns, 0.297 ns chip-wide (1.720 ns and 0.113 ns at fast)
     - under 6.0 ns, under 0.7 ns
   * - CLK_WAKE
     - 4 MHz
     - Always-on oscillator
     - 2.323 ns, 0.204 ns
     - under 3.5 ns, under 0.5 ns
   * - SCK
     - up to 10 MHz
     - Host
     - 2.091 ns, 0.450 ns
     - under 3.5 ns, under 0.5 ns
   * - SCAN_CLK
     - 25 MHz
     - Tester, with TEST_MODE at 1 only
     - not measured by ``check_clocks``
     - none

The insertion and skew figures come from ``check_clocks`` on chip-27, one flat
session per corner with every level's netlist and extracted parasitics. The
CLK_CORE figure runs from the OSC_IN pad to every register and all 12 SRAMs in
the top and the four partitions (13,068 clock pins). The partitions' registers
lie between 3.892 and 4.098 ns at slow and the top's between 3.910 and
4.189 ns.

The three functional clocks are asynchronous to each other, and every crossing
between them passes a synchronizer. CLK_CORE passes the chip clock gate, which
closes in standby, and one gate per partition. CLK_WAKE must run whenever the
chip is powered, in standby too. SCK may also run for other SPI targets while
CS_N is high.

Reset and power-up
------------------

RST_N is asynchronous and active low. While it is low every domain is held in
reset, TxEN_N is high on every branch and OSC_EN is high. After RST_N rises
the wake domain counts 1,000 CLK_WAKE cycles (250 us) for the oscillator to
settle, opens the core clock and releases the core. The bench runs see the
core ready 1,008 CLK_WAKE cycles after RST_N rises (chip-27, RTL and final
netlist). Poll the SPI status byte until bit 7 (core ready) is 1. Until then
every transfer is refused. The first status byte after RST_N reads 0x31, and
polls without a data word then read 0x01.

After the core reset the timebase is unsynchronized. Write the timebase
registers and every schedule entry that the timebase can reach before the
cluster starts or before the star joins it. The schedule SRAMs are not
cleared by a reset and survive standby, but their content after power-up is
undefined. The guardian enable (CONTROL[8]) is set at reset, and nothing is
enforced before the timebase synchronizes.

Each domain is released by its own synchronizer, and every release meets
recovery and removal at the slow and fast corners. The worst margins are
+1.817 ns (the partition's release tree, slow, sign-off run part-13) and
+0.257 ns (free-running reset, fast, sign-off run chip-27), as listed by
``make reset-slack``.

Standby and wake
----------------

To enter standby, write 1 to CONTROL[0]. A write sets every field of CONTROL,
so write 0x1F1 to keep all four partitions running. The chip finishes any
relay in progress, asserts the core reset, stops the core clock and drives
OSC_EN low, about 6 CLK_WAKE cycles after the request when nothing is being
relayed. Core registers return to their reset values, so you must configure
the timebase again after every standby request, an aborted one too.

The chip wakes on either of these:

- a wakeup pattern on any branch (two wakeup symbols, each at least 4 us low
  with at least 4 us idle between them);
- an SPI frame from the host, in which CS_N falls and SCK rises at least once.

A CS_N pulse without SCK does not wake the chip. The waking frame itself is
refused, so send a short frame (a status poll) to wake the chip, then poll
until bit 7 of the status byte is 1. The oscillator must be stable within
250 us of OSC_EN rising. The core is released within 1,100 CLK_WAKE cycles of
the wakeup, and the ``standby`` run measures 1,005 at worst (bench figure
``wake_release_cycles``, chip-27, RTL and final netlist). A wakeup that arrives
before OSC_EN has fallen aborts the entry and releases the core without the
settle count, within 20.6 CLK_WAKE cycles in the ``standby`` run.

Partition stop and restart
--------------------------

CONTROL[7:4] holds one run bit per partition. Clearing a bit stops the four
branches of that partition: its TxEN_N pins go high, a relay from one of its
branches is cut, and host accesses to it are refused with status 0xA9. The
other twelve branches relay as before. Setting the bit again restarts the
partition. It joins the relay at the next frame, and the guardian writes its
quarantine bits again before the host can reach it. A stopped partition's
fault logs, counters and registers return to their reset values, and its
capture SRAMs keep their contents.

In the ``restart`` run (chip-27, RTL and final netlist) five restarts under
traffic cost the other partitions no frame, a branch quarantined before the
restarts stayed quarantined, and every first access after a restart was
accepted with the right data.

SPI
---

The SPI port works in mode 0 at up to 10 MHz. A frame is an 8-bit command
(0x03 read, 0x02 write), a 16-bit word address, 8 turnaround clocks on a
read, and 32-bit data words, MSB first, with the address incremented after
every word. The protocol and the register map are in "Ilvaite-CBG ports and
registers" (SPI, Address map).

Every frame starts with the status byte on MISO during the command byte. Bit 7
is valid before the first SCK rise, so you can sample it with the first rise.
The status byte reports the transfer before it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Status
     - Meaning
   * - 0x31
     - Core not ready, previous transfer refused because the core was in
       reset (after RST_N, or during standby)
   * - 0x81
     - Core ready, the previous frame carried no whole word
   * - 0xC1
     - Core ready, previous transfer accepted
   * - 0xA1
     - Core ready, previous transfer refused, for example an unknown command
   * - 0xA9
     - Core ready, an access reached a stopped partition

A refused word is never performed, and a refused read returns 0. Repeat the
transfer once the cause has gone. A refusal of the last write in a frame that
only the core finds arrives after CS_N has risen and is shown in the status
of the frame after next, so confirm a critical write by reading it back. A
frame cut short by CS_N drops its unfinished word. The next frame may start
with its first SCK rise 10 ns after CS_N falls (run ``resets``, chip-27).

Read captured frames in bursts. To read a frame consistently, set HOST_LOCK
of the branch, read CAPTURE_STATUS for the readable slot, read up to 66 words
in one burst and clear the lock. Every read frame fetches one word beyond the
last word you clock out. No register is cleared by a read, so that fetch is
harmless. Clear the partition's up-bus overflow flag (STATUS[3]) by writing 1
to it.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pins
     - Requirement
     - Result
   * - TxD[15:0], TxEN_N[15:0]
     - Valid 2 to 12 ns after OSC_IN rises, into 10 pF, all 32 within 2 ns
       of each other (late against early)
     - 3.165 ns (fast) to 9.564 ns (slow), spread 1.562 ns slow and 0.914 ns
       fast (``check_output_window`` on chip-27)
   * - MOSI, CS_N
     - Change 5 to 40 ns after SCK falls, sampled on SCK rise
     - Setup +4.554 ns (CS_N, slow), hold +54.886 ns (MOSI, fast) in modes
       func and standby (sign-off run chip-27)
   * - MISO
     - Launched on SCK fall, at the pin 20 ns before the next rise
     - +17.798 ns slow, +23.153 ns fast in mode standby (sign-off run
       chip-27). In mode func, +17.803 ns slow in release 1.1 (sign-off run,
       release-1.1); release 1.0 did not time it in func, see Known limits.
   * - RxD[15:0], RST_N
     - Asynchronous, each into a synchronizer
     - Bounded by 8 ns, met by +5.844 ns (RST_N) and +5.956 ns (RxD[11])
       at slow (sign-off run chip-27)
   * - OSC_EN
     - A level, changed only at standby entry and exit
     - Route from its register into 10 pF within 8 ns, met by +1.570 ns at
       slow (sign-off run chip-27)

The RxD-to-TxD relay takes at most 8 CLK_CORE cycles (66.7 ns) with these
budgets, and 6 cycles in RTL (bench figure ``relay_latency_cycles``, sign-off
run chip-27). The output window is measured in one flat session per corner
with the board load of 10 pF on every output, and with 5% on-chip variation
counted late against early.

What the board must provide
---------------------------

- A 120 MHz oscillator on OSC_IN whose enable follows OSC_EN (high to run),
  stable within 250 us of OSC_EN rising.
- An always-on 4 MHz clock on CLK_WAKE.
- RST_N, held low at power-up until the supplies are stable.
- An SPI host in mode 0 at up to 10 MHz.
- Sixteen bus drivers on RxD, TxD and TxEN_N, each TxD and TxEN_N loaded by
  10 pF. The output timing above holds for that load.
- VDD at 1.2 V and IOVDD at 3.3 V on every supply pad.
- TEST_MODE, SCAN_EN and SCAN_CLK tied low.

Test mode and scan
------------------

With TEST_MODE at 1 the clock muxes select SCAN_CLK for every domain, the
clock gates are open and every reset is taken straight from RST_N. Scan data
shares functional pads. Keep RST_N high while you shift, because the shift
constraints hold it at 1 and no reset release is timed in shift mode. Raise
SCAN_EN to shift, at 25 MHz at most.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Chain
     - Registers
     - Scan in
     - Scan out
     - Clock
   * - Partition ``p`` (``u_part0`` to ``u_part3``)
     - 2,714 each
     - RxD[4p]
     - TxD[4p]
     - The partition's CLK_CORE tree
   * - Top core
     - 2,200
     - MOSI
     - MISO
     - The top's CLK_CORE tree
   * - Always-on
     - 430
     - CS_N
     - OSC_EN
     - SCK and CLK_WAKE trees, with a lockup latch between them

The chain lengths are those of the stitching in run chip-27 and in the
partition build of part-13. The longest chain takes 2,714 SCAN_CLK cycles,
108.6 us at 25 MHz. The ``scan`` run of the sign-off runs of chip-27 and
part-13 flushes every chain with zeros for 3,000 cycles and sees the scan
outputs low, on the RTL and on the netlists. ``make check-scan`` shifts a
pattern through every chain of the placed databases, but it was not run on
chip-27. Only shifting is timed. There is no constraint mode for capture, so
capture at speed is not signed off.

Hand-off views
--------------

``make part-views`` writes the partition's views into ``build/cbg_part/``:
``final.gds``, ``cbg_part.lef``, one Liberty model per corner
(``cbg_part_slow.lib``, ``cbg_part_typ.lib``, ``cbg_part_fast.lib``),
``final.v``, one SPEF per corner and ``final.sdc``. ``make chip-gds`` builds the
chip to ``build/cbg_chip/6_final.gds`` with the pad ring, seal ring and fill,
and the partitions' GDS merged. ``make chip-views`` collects the hand-off set
in ``build/handoff/``: the chip GDS, a LEF abstract of the die with its bond
pads as pins, the chip netlist beside the partition's, the SPEF of both levels
for each corner and one SDC per mode. For run chip-27 it wrote all 19 files
of the set, the partition's views included, and its checks of the die
abstract, the netlist and the GDS passed. In release 1.2 the chip's views come
from the 1.2 chip (``build/cbg_chip_eco2/6_final.odb``, its GDS and its own
extraction) and its SDC from the constraints in ``build/eco2``; the release
1.2 run wrote all 19 files and its checks passed. In release 1.1 the chip's
views come from the ECO'd chip (``build/cbg_chip_eco/6_final.odb``, its GDS
and its own extraction) and its SDC from the patched constraints in
``build/eco``; ``make HANDOFF_BUILD=build/cbg_chip
HANDOFF_SDC=constraints/cbg_chip.sdc chip-views`` writes release 1.0's views
from the same build. In the release 1.1 run it wrote all 19 files and its
checks passed.

The chip constraints are one file, ``constraints/cbg_chip.sdc``, whose mode is
chosen by the variable ``CHIP_MODE`` (func, standby or shift). In func and
standby it creates CLK_CORE, SCK and CLK_WAKE, in shift only SCAN_CLK.
Standby stops CLK_CORE by case analysis on the chip gate's output. At the chip
each partition is seen through its Liberty view, whose ``rst_n`` pin carries
the recovery and removal of the partition's synchronizer as setup and hold.

Verification
------------

The partition's whole sign-off run passes (part-13 and release 1.0, with
94.9% of lines and 95.1% of branches covered and 26 of 30 mutants caught).
The chip's whole sign-off run of release 1.0 passes all 30 checks, among them the testbench on RTL and on both
netlists, coverage (96.6% of lines and of branches), mutants (26 of 30),
equivalence, crossings, setup and hold in every mode, slew and capacitance,
routing, LVS, DRC, the grid and IR drop. The project's own checks cover scan
shift, four-state reset, flat timing across the hierarchy, clock insertion
and skew, the output window, the summed IR drop, the floorplan and pinout,
the chip's signal layers, the shift-mode capture exception, the centre
channels' track budget and the reset slack. Those run on chip-27 all pass,
and so do those of release 1.0, where the two scan-shift checks passed once
their own netlist writer was corrected (see the release record). Each of them,
and the hand-off check of ``make chip-views``, has been seen failing on a bad
input, as listed in "Ilvaite-CBG stop, restart and reset results" (Own
checks).

Release 1.1's run gives SIGNOFF PASS for the partition and for the ECO'd
chip (``signoff/cbg_chip_eco.toml``, with the patched RTL, bench and
constraints), whose bench adds the directed ``qevent`` run; that run fails on
the released RTL (``make bench-eco-released``). The own checks were run again
on the ECO'd chip's final database and extraction (``make eco-checks``), with
the GDS comparison against release 1.0, and all pass (runs/release-1.1.rst).

Release 1.2's run gives SIGNOFF PASS for the partition and for the 1.2 chip
(``signoff/cbg_chip_eco2.toml``, with the CR-2 patched RTL, bench and
constraints), whose bench adds the directed ``qevent_w1c`` run; that run
fails on the revision 2 RTL (``make bench-eco2-released``). The base it was
built on equals its committed digest (``make check-base``), and the own
checks were run on the 1.2 chip (``make eco2-checks``), with the GDS
comparison against release 1.1 and ``make bench-trace-eco2``, and all pass
(runs/release-1.2.rst).

Known limits
------------

- Release 1.0 only: in mode func its constraints bound the core-ready route
  to the MISO pad (``set_max_delay -to u_pads.u_pad_miso/c2p``, met by
  +5.730 ns at slow), and that internal endpoint cuts every path through the
  pad input. The SCK-launched MISO path is therefore not timed against its
  20 ns budget in that mode, and chip-27's listing for mode func holds no
  MISO check. The same path meets the budget by 17.798 ns in mode standby,
  whose SCK tree is the same. Release 1.1 ends the bound at the gate input
  where the core-ready bit meets the SCK-launched bits, and times MISO in
  mode func (see Release 1.1).
- The TxD and TxEN_N pads drive the 10 pF board load above the capacitance
  limit in their Liberty (2.6 pF slow to 9.7 pF fast). Their tables are
  characterized to 30 pF, and the pins are held to the tables' range.
- The partition answers a host read in up to about 54 CLK_CORE cycles, which
  fits the SPI turnaround only at SCK up to 10 MHz.
- Capture in test mode is not timed, as noted under Test mode and scan.
- The die is sized from about 52,000 cells, not the planned 78,000, because
  the plan's cell estimates were high.
