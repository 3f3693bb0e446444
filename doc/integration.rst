Ilvaite-CBG integration notes
=============================

Ilvaite-CBG is a 16-branch FlexRay active star coupler with a central bus
guardian in IHP SG13G2. On a board it sits between 16 bus drivers, one per
branch, and a host that configures it over SPI. It needs a 120 MHz
oscillator that it can switch off, an always-on 4 MHz clock and a reset. This
note is for you if you place the chip on a board or put its views into a
larger flow. The behaviour at the pins and registers is specified in
"Ilvaite-CBG ports and registers", and the design in "Ilvaite-CBG design
plan".

Pinout
------

The die is 2,928.00 x 2,532.60 um in the current build, with 83 pads: 59
signal pads, four VDD/VSS pairs and eight IOVDD/IOVSS pairs. The tables give
the pads of each side in order, north and south from west to east, west and
east from south to north, with the pad centre measured from the south-west
corner of the die. The order follows the partition pins, so it is placed by
``flow/chip/padring.py`` and read back from the placed database. Positions
move with the die size, but the order is fixed by the floorplan. Instance
names are those of the flattened netlist, and the supply pads are added by
the flow.

North
~~~~~

===  =========  =====================  ===================  =============
No.  Pad        Instance               Cell                 Centre x (um)
===  =========  =====================  ===================  =============
1    RxD[2]     u_pads.u_pad_rxd_2     sg13g2_IOPadIn       368
2    TxD[2]     u_pads.u_pad_txd_2     sg13g2_IOPadOut30mA  463
3    TxEN_N[2]  u_pads.u_pad_txen_n_2  sg13g2_IOPadOut30mA  558
4    RxD[3]     u_pads.u_pad_rxd_3     sg13g2_IOPadIn       654
5    TxD[3]     u_pads.u_pad_txd_3     sg13g2_IOPadOut30mA  749
6    TxEN_N[3]  u_pads.u_pad_txen_n_3  sg13g2_IOPadOut30mA  844
7    IOVDD      u_pad_iovdd_north_1    sg13g2_IOPadIOVdd    940
8    RST_N      u_pads.u_pad_rst_n     sg13g2_IOPadIn       1,035
9    CLK_WAKE   u_pads.u_pad_clk_wake  sg13g2_IOPadIn       1,130
10   OSC_EN     u_pads.u_pad_osc_en    sg13g2_IOPadOut30mA  1,226
11   VDD        u_pad_vdd_north_1      sg13g2_IOPadVdd      1,321
12   OSC_IN     u_pads.u_pad_osc_in    sg13g2_IOPadIn       1,416
13   VSS        u_pad_vss_north_1      sg13g2_IOPadVss      1,512
14   SCK        u_pads.u_pad_sck       sg13g2_IOPadIn       1,607
15   CS_N       u_pads.u_pad_cs_n      sg13g2_IOPadIn       1,702
16   MOSI       u_pads.u_pad_mosi      sg13g2_IOPadIn       1,798
17   MISO       u_pads.u_pad_miso      sg13g2_IOPadOut30mA  1,893
18   IOVSS      u_pad_iovss_north_1    sg13g2_IOPadIOVss    1,988
19   RxD[7]     u_pads.u_pad_rxd_7     sg13g2_IOPadIn       2,084
20   TxD[7]     u_pads.u_pad_txd_7     sg13g2_IOPadOut30mA  2,179
21   TxEN_N[7]  u_pads.u_pad_txen_n_7  sg13g2_IOPadOut30mA  2,274
22   RxD[6]     u_pads.u_pad_rxd_6     sg13g2_IOPadIn       2,370
23   TxD[6]     u_pads.u_pad_txd_6     sg13g2_IOPadOut30mA  2,465
24   TxEN_N[6]  u_pads.u_pad_txen_n_6  sg13g2_IOPadOut30mA  2,560
===  =========  =====================  ===================  =============

East
~~~~

===  ==========  ======================  ===================  =============
No.  Pad         Instance                Cell                 Centre y (um)
===  ==========  ======================  ===================  =============
1    RxD[13]     u_pads.u_pad_rxd_13     sg13g2_IOPadIn       373
2    TxD[13]     u_pads.u_pad_txd_13     sg13g2_IOPadOut30mA  478
3    TxEN_N[13]  u_pads.u_pad_txen_n_13  sg13g2_IOPadOut30mA  583
4    IOVDD       u_pad_iovdd_east_1      sg13g2_IOPadIOVdd    688
5    IOVSS       u_pad_iovss_east_1      sg13g2_IOPadIOVss    793
6    RxD[12]     u_pads.u_pad_rxd_12     sg13g2_IOPadIn       898
7    TxD[12]     u_pads.u_pad_txd_12     sg13g2_IOPadOut30mA  1,003
8    TxEN_N[12]  u_pads.u_pad_txen_n_12  sg13g2_IOPadOut30mA  1,109
9    VSS         u_pad_vss_east_1        sg13g2_IOPadVss      1,214
10   VDD         u_pad_vdd_east_1        sg13g2_IOPadVdd      1,319
11   RxD[4]      u_pads.u_pad_rxd_4      sg13g2_IOPadIn       1,424
12   TxD[4]      u_pads.u_pad_txd_4      sg13g2_IOPadOut30mA  1,529
13   TxEN_N[4]   u_pads.u_pad_txen_n_4   sg13g2_IOPadOut30mA  1,634
14   IOVDD       u_pad_iovdd_east_2      sg13g2_IOPadIOVdd    1,739
15   IOVSS       u_pad_iovss_east_2      sg13g2_IOPadIOVss    1,845
16   RxD[5]      u_pads.u_pad_rxd_5      sg13g2_IOPadIn       1,950
17   TxD[5]      u_pads.u_pad_txd_5      sg13g2_IOPadOut30mA  2,055
18   TxEN_N[5]   u_pads.u_pad_txen_n_5   sg13g2_IOPadOut30mA  2,160
===  ==========  ======================  ===================  =============

South
~~~~~

===  ==========  ======================  ===================  =============
No.  Pad         Instance                Cell                 Centre x (um)
===  ==========  ======================  ===================  =============
1    RxD[10]     u_pads.u_pad_rxd_10     sg13g2_IOPadIn       370
2    TxD[10]     u_pads.u_pad_txd_10     sg13g2_IOPadOut30mA  469
3    TxEN_N[10]  u_pads.u_pad_txen_n_10  sg13g2_IOPadOut30mA  569
4    IOVDD       u_pad_iovdd_south_1     sg13g2_IOPadIOVdd    668
5    IOVSS       u_pad_iovss_south_1     sg13g2_IOPadIOVss    768
6    RxD[11]     u_pads.u_pad_rxd_11     sg13g2_IOPadIn       867
7    TxD[11]     u_pads.u_pad_txd_11     sg13g2_IOPadOut30mA  967
8    TxEN_N[11]  u_pads.u_pad_txen_n_11  sg13g2_IOPadOut30mA  1,066
9    IOVDD       u_pad_iovdd_south_2     sg13g2_IOPadIOVdd    1,166
10   SCAN_CLK    u_pads.u_pad_scan_clk   sg13g2_IOPadIn       1,265
11   VSS         u_pad_vss_south_1       sg13g2_IOPadVss      1,365
12   VDD         u_pad_vdd_south_1       sg13g2_IOPadVdd      1,464
13   SCAN_EN     u_pads.u_pad_scan_en    sg13g2_IOPadIn       1,563
14   TEST_MODE   u_pads.u_pad_test_mode  sg13g2_IOPadIn       1,663
15   IOVSS       u_pad_iovss_south_2     sg13g2_IOPadIOVss    1,762
16   RxD[15]     u_pads.u_pad_rxd_15     sg13g2_IOPadIn       1,862
17   TxD[15]     u_pads.u_pad_txd_15     sg13g2_IOPadOut30mA  1,961
18   TxEN_N[15]  u_pads.u_pad_txen_n_15  sg13g2_IOPadOut30mA  2,061
19   IOVDD       u_pad_iovdd_south_3     sg13g2_IOPadIOVdd    2,160
20   IOVSS       u_pad_iovss_south_3     sg13g2_IOPadIOVss    2,260
21   RxD[14]     u_pads.u_pad_rxd_14     sg13g2_IOPadIn       2,359
22   TxD[14]     u_pads.u_pad_txd_14     sg13g2_IOPadOut30mA  2,459
23   TxEN_N[14]  u_pads.u_pad_txen_n_14  sg13g2_IOPadOut30mA  2,558
===  ==========  ======================  ===================  =============

West
~~~~

===  =========  =====================  ===================  =============
No.  Pad        Instance               Cell                 Centre y (um)
===  =========  =====================  ===================  =============
1    RxD[9]     u_pads.u_pad_rxd_9     sg13g2_IOPadIn       373
2    TxD[9]     u_pads.u_pad_txd_9     sg13g2_IOPadOut30mA  478
3    TxEN_N[9]  u_pads.u_pad_txen_n_9  sg13g2_IOPadOut30mA  583
4    IOVDD      u_pad_iovdd_west_1     sg13g2_IOPadIOVdd    688
5    IOVSS      u_pad_iovss_west_1     sg13g2_IOPadIOVss    793
6    RxD[8]     u_pads.u_pad_rxd_8     sg13g2_IOPadIn       898
7    TxD[8]     u_pads.u_pad_txd_8     sg13g2_IOPadOut30mA  1,003
8    TxEN_N[8]  u_pads.u_pad_txen_n_8  sg13g2_IOPadOut30mA  1,109
9    VSS        u_pad_vss_west_1       sg13g2_IOPadVss      1,214
10   VDD        u_pad_vdd_west_1       sg13g2_IOPadVdd      1,319
11   RxD[0]     u_pads.u_pad_rxd_0     sg13g2_IOPadIn       1,424
12   TxD[0]     u_pads.u_pad_txd_0     sg13g2_IOPadOut30mA  1,529
13   TxEN_N[0]  u_pads.u_pad_txen_n_0  sg13g2_IOPadOut30mA  1,634
14   IOVDD      u_pad_iovdd_west_2     sg13g2_IOPadIOVdd    1,739
15   IOVSS      u_pad_iovss_west_2     sg13g2_IOPadIOVss    1,845
16   RxD[1]     u_pads.u_pad_rxd_1     sg13g2_IOPadIn       1,950
17   TxD[1]     u_pads.u_pad_txd_1     sg13g2_IOPadOut30mA  2,055
18   TxEN_N[1]  u_pads.u_pad_txen_n_1  sg13g2_IOPadOut30mA  2,160
===  =========  =====================  ===================  =============

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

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

The core pairs are counted from the chip's 1.8% share of the static IR drop,
and the pad-ring pairs from the 32 outputs that can switch together. The pad
ring is one continuous IOVDD/IOVSS ring, so every pad-ring pair serves the
whole die. You must connect every supply pad. Timing is characterized from
1.08 V to 1.32 V on VDD and 3.0 V to 3.6 V on IOVDD.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Pin
     - Frequency
     - Source
     - Notes
   * - OSC_IN
     - 120 MHz
     - External oscillator
     - CLK_CORE. Enable the oscillator with OSC_EN, which is low only in
       standby. The chip waits 1,000 CLK_WAKE cycles (250 us) after OSC_EN
       rises before it uses the clock.
   * - CLK_WAKE
     - 4 MHz
     - Always-on oscillator
     - Must run whenever the chip is powered, in standby too.
   * - SCK
     - up to 10 MHz
     - Host
     - SPI mode 0. It may also run for other targets while CS_N is high.
   * - SCAN_CLK
     - 25 MHz
     - Tester
     - Used only with TEST_MODE at 1. Tie it low on a board.

The three functional clocks are asynchronous to each other. On a board, tie
TEST_MODE and SCAN_EN low.

Reset and power-up
------------------

RST_N is asynchronous and active low. While it is low every domain is held in
reset, TxEN_N is high on every branch and OSC_EN is high. After RST_N rises
the wake domain runs the oscillator settle count of 1,000 CLK_WAKE cycles,
opens the core clock and releases the core, so the core is ready about
1,000 CLK_WAKE cycles after the release (250 us). A pulse on RST_N in standby
takes the same path. Poll the SPI status byte until bit 7 (core ready) is 1.
Before that, every transfer is refused and the status byte reads 0x31.

After the core reset the timebase is unsynchronized. Write the timebase
registers and every schedule entry that the timebase can reach before the
cluster starts or before the star joins it. The schedule SRAMs are not
cleared by a reset and survive standby, but their content after power-up is
undefined. The guardian enable (CONTROL[8]) is set at reset, and nothing is
enforced before the timebase synchronizes.

Standby and wake
----------------

To enter standby, write 1 to CONTROL[0]. A write sets every field of CONTROL,
so write 0x1F1 to keep all four partitions running. The chip finishes any
relay in progress, asserts the core reset, stops the core clock and drives
OSC_EN low. Core registers return to their reset values, and you must
configure the timebase again after every standby request, also an aborted
one.

The chip wakes on either of these:

- a wakeup pattern on any branch (two wakeup symbols, each at least 4 us low
  with at least 4 us idle between them);
- an SPI frame from the host, in which CS_N falls and SCK rises at least once.

A CS_N pulse without SCK does not wake the chip. The waking frame itself is
refused, so send a short frame (a status poll) to wake the chip, then poll
until bit 7 of the status byte is 1. The core is released within 1,100
CLK_WAKE cycles of the wakeup (1,006 in the bench run ``standby``). A wakeup
that arrives before OSC_EN has fallen aborts the entry and releases the core
within a few cycles, without the settle count.

SPI
---

Every frame starts with the status byte on MISO during the command byte. Bit 7
is valid before the first SCK rise, so you can sample it with the first rise.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Status
     - Meaning
   * - 0x31
     - Core not ready, previous transfer refused because the core was in
       reset (after RST_N, or during standby)
   * - 0xC1
     - Core ready, previous transfer accepted
   * - 0xA1
     - Core ready, previous transfer refused, for example an unknown command
   * - 0xA9
     - Core ready, an access reached a stopped partition

A refused word is never performed, and a refused read returns 0. Repeat the
transfer once the cause has gone. A refusal of the last write in a frame that
only the core finds arrives after CS_N has risen and is shown in the status
of the frame after next, so confirm a critical write by reading it back.

Read captured frames in bursts. To read a frame consistently, set HOST_LOCK
of the branch, read CAPTURE_STATUS for the readable slot, read up to 66 words
in one burst and clear the lock. Every read frame fetches one word beyond the
last word you clock out. No register is cleared by a read, so that fetch is
harmless. Clear the partition's up-bus overflow flag (STATUS[3]) by writing 1
to it.

Hand-off views
--------------

``make part-views`` writes the partition's views into ``build/cbg_part/``.
The chip flow currently ends at detailed routing (``make chip-route``), and
make writes no chip-level GDS, LEF, Liberty, netlist or SPEF yet.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Partition (``build/cbg_part/``)
     - Chip
   * - GDS
     - ``final.gds``
     - not yet written
   * - LEF
     - ``cbg_part.lef``
     - not yet written
   * - Liberty
     - ``cbg_part_slow.lib``, ``cbg_part_typ.lib``, ``cbg_part_fast.lib``
     - not yet written
   * - Netlist
     - ``final.v``
     - ``build/cbg_chip/1_synth.v`` (synthesized only)
   * - SPEF
     - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - not yet written
   * - SDC
     - ``final.sdc`` from ``constraints/cbg_part.func.sdc``, with
       ``constraints/cbg_part.shift.sdc`` for the shift mode
     - ``constraints/cbg_chip.sdc``, one file for all three modes, chosen
       by ``CHIP_MODE`` (func, standby or shift)

The chip flow sees each partition through its own abstract, which
``make chip-part-abstracts`` writes to ``build/cbg_chip/part/`` (``cbg_part.lef`` and
one Liberty model per corner). The abstract is built from the placed
partition (``build/cbg_part/4_place.odb``) with a trial clock tree built in
memory, so every chip timing figure so far is an estimate. The SRAMs are
seen through the kit's own LEF and Liberty (slow, typical and fast). The
power figures behind the core supply pairs used the typical corner and an
assumed input activity, and are estimates too.

Known limits
------------

- The chip is not signed off. The chip flow has not yet reached a routed
  database with clock trees, hold repair and extracted parasitics.
- The core supply ring is not yet joined to the VDD and VSS pads (run
  chip-12). Every grid figure so far lacks its supply, and the signoff grid
  and ir checks will fail until the straps are added.
- The TxD and TxEN_N pads drive the 10 pF board load above the capacitance
  limit in their Liberty (2.6 pF slow to 9.7 pF fast). Their tables are
  characterized to 30 pF, and the pins are held to the tables' range.
- The partition answers a host read in up to about 54 CLK_CORE cycles, which
  fits the SPI turnaround only at SCK up to 10 MHz.
- The die is sized from about 52,000 cells, not the planned 78,000, because
  the plan's cell estimates were high.
