Runs chip-17 to chip-22: placement groups, clock balancing and the first detailed route
=======================================================================================

chip-17 and chip-18 read the abstract of the placed partition (``CHIP_PART_VIEWS =
build/cbg_chip/part``), chip-19 to chip-22 the routed partition's own views
(part-10). Every chip figure below is an estimate on placement or global-route
parasitics unless it says otherwise.

chip-17: groups for the crossing and the wake domain
----------------------------------------------------

The first attempt gave the global placer two regions (``dbRegion`` with a
group each). It diverged::

    [INFO GPL-0017] Fixed instances area:       181240.416 um^2
    [INFO GPL-0019] Utilization:                   -16.711 %
    [ERROR GPL-0307] RePlAce divergence detected

The placer counts fixed instances outside a region into its area, so the
groups are now formed after global placement by ``flow/chip/regions.py``,
which moves each group into its region in the order the placer gave it. Only
the detailed placer sees the regions.

After the clock trees, CLK_CORE reached the free-running registers at
1.55 ns and the partition registers at 4.98 ns (pin 3.21 ns plus 1.77 ns
inside), a skew of 3.44 ns, and the merge path missed by 1.18 ns::

    3.242    6.415 v u_part1/rly_ok[3] (cbg_part)
    ...
   12.663   data arrival time
    3.484   11.817   clock network delay (propagated)
   -1.183   slack (VIOLATED)

CLK_WAKE, with all its registers in one region below the north pads, came to
0.37 ns of skew (1.07 ns in chip-16). A global route of five passes still put
the up-bus nets across the partitions: the pattern for the beat register
(``u_relay.age[0..7]``) missed the escaped brackets of the register names, so
the beats stayed in the band and their 4:1 multiplexers at the crossing.

chip-18: split wake groups and a balanced CLK_CORE tree
-------------------------------------------------------

Changes: the pattern takes escaped brackets, a gate joins a group also when
all its drivers are in it, and the wake detectors form two groups at the west
and east ends of the band, so that each RxD net reaches its detector along an
edge channel. ``flow/chip/cts.tcl`` now puts every CLK_CORE branch that reaches
no partition behind a buffer chain sized to the partition registers' latency,
then delays early leaves.

.. csv-table::
   :header-rows: 1

   "Figure (slow corner)","chip-17","chip-18"
   "Setup after the trees (ns)","-1.183","-0.147"
   "Hold after the trees (ns)","+0.053","+0.042"
   "CLK_CORE skew, all sinks (ns)","3.435","0.827"
   "SCK skew (ns)","0.482","0.523"
   "CLK_WAKE skew (ns)","0.367","0.513"

The CLK_CORE skew that remains lies inside the top's register tree, whose
leaves span the band (earliest the capture registers beside the band SRAMs,
4.01 ns, latest the merge registers at the crossing, 4.83 ns). Splitting the
wake groups cost CLK_WAKE 0.15 ns.

A five-pass global route put the overflow around the crossing, in the
vertical channel and in the partitions beside it::

    y (um)   x: 1000  1200  1400  1600  1800
    1400          224   113   283    84
    1200          382   634   348    84
    1000          389   781   228    51

Two findings from trials on this database:

- The global router counted two TopMetal1 tracks to a gcell, where three
  fit: the 10% layer adjustment rounds 3 down to 2. With the adjustment at 0
  the TopMetal1 resource rose from 94,470 to 137,992.
- Removing the partition's supply pins from its abstract changed nothing in
  the routing of a trial (7,771 overflow in both), so TopMetal1 over a
  partition is not closed by its pins.

chip-19 and chip-20: the routed partition's views
-------------------------------------------------

With the part-10 views the merge path misses by 0.476 ns at placement and
0.920 ns after the balanced trees: the views' ``clk`` to ``rly_ok`` is
3.16 ns (1.68 ns inside the partition's tree), followed by about 7 ns of
owner selection and wire. chip-20 clocks the six merge registers 1.2 ns later
(nine buffers each, ``CHIP_MERGE_CLOCK_DELAY``), since their loads are the
partitions' TxD registers, which have most of the cycle to spare:

.. csv-table::
   :header-rows: 1

   "Figure (slow corner)","chip-19","chip-20"
   "Setup after the trees (ns)","-0.920","+0.114"
   "Hold after the trees (ns)","+0.051","+0.051"
   "CLK_CORE insertion, latest sink (ns)","4.84","6.08 (merge registers)"
   "CLK_CORE skew, all sinks (ns)","0.886","2.129"
   "SCK / CLK_WAKE skew (ns)","0.34 / 0.62","0.34 / 0.62"

The useful skew trades the chip-wide CLK_CORE targets (insertion under 6.0 ns,
skew under 0.7 ns) for the merge path. Both runs were stopped in the global
route, where the two-dimensional router was still in rip-up rounds after
30 passes and more than an hour.

chip-21: three-dimensional global route and the first detailed route
--------------------------------------------------------------------

Trials of the three-dimensional router (``global_route -use_cugr``) on the
chip-20 database took seconds each:

.. csv-table::
   :header-rows: 1

   "Layer adjustments","Nets with overflow","Wire overflow"
   "as in the flow (Metal2, Metal3 0.3, upper 0.1, TopMetal1 0)","1,064","4,226"
   "Metal2, Metal3 0.15","1,066","4,382"
   "Metal2, Metal3 0.15, Metal4, Metal5 0","727","3,581"
   "all 0","765","3,792"

Every trial named the same bottleneck, Metal4 in the vertical channel beside
the partitions' pins. The flow now routes with this router once
(``flow/chip/global_route.tcl``), with the flow's adjustments. Timing is not
repaired on these routes: nets that find no room cross the partitions, and
the estimate on them read -29.662 ns. A second run of the router in the same
session lost routes (GRT-0076). The channel counts of this route::

    channels: centre, u_part0 to u_part1     81    137 Metal2 2/62, Metal4 74/62, TopMetal1 5/13
    channels: centre, u_part2 to u_part3     62    137 Metal2 0/62, Metal4 59/62, TopMetal1 3/13
    channels: horizontal, u_part0 to u_part2 53    126 Metal3 18/63, Metal5 35/63

The router leaves Metal2 in the vertical channel almost unused: the crossing
group's 365 cells fill the channel there, and their pins take Metal2. The
horizontal channel beside the crossing holds almost no cells. This points to
the next change: the crossing group in the horizontal channel, and the
partition's merge pins nearest the inner corner.
chip-21 was detail-routed from that global route (30 iterations, 2 violations left), and its
first antenna round (77 nets) started a second full route from 7,722 violations. It was stopped
there for chip-22, which has the crossing group in the horizontal channel.

chip-22: the crossing group in the horizontal channel, routed to GDS
--------------------------------------------------------------------

A trial on the placed chip-20 database, with the crossing group moved from the vertical channel
into the horizontal channel beside the crossing, cut the three-dimensional router's overflow by
two thirds and improved the placed slack::

    crossing group in the vertical channel:    Nets with overflow: 789.  Total wire overflow: 3707
    crossing group in the horizontal channel:  Nets with overflow: 536.  Total wire overflow: 1324

chip-22 is the full flow with that change (``make chip-route``; built in a scratch folder with
``CHIP=``, and its route run once more by the same script with ``CHIP_ANTENNA_ROUNDS=0``):

.. csv-table::
   :header-rows: 1

   "Stage","Setup (ns)","Hold (ns)","Other"
   "placement (ideal clocks)","+0.095","-0.291","top cells 273,000 um2, core 85.5%"
   "clock trees (placement parasitics)","+0.106","+0.052","merge registers 1.2 ns late"
   "global route (estimate)","-9.069","-0.731","2,436 wire overflow, 904 nets"
   "detailed route","see the sign-off run","","0 router violations, 71 antenna nets"

The first detailed route reached 0 violations in nine iterations. Its antenna round (71 nets,
104 pins) rerouted the whole chip from guides and was still above 100 violations after ten more
iterations, so the route was run again without antenna rounds. The GDS holds the partitions'
GDS, the kit's seal ring and density fill (``flow/chip/fill.py``)::

    fill: layer       fill mm2  before   after   global  window min  window max
    fill: Activ          0.418   30.7%   36.4%  35%-55%       30.9%       41.1%
    fill: Metal2         1.225   17.0%   33.6%  35%-60%       22.5%       47.1%
    fill: Metal3         0.895   34.4%   46.5%  35%-60%       22.3%       58.7%
    fill: WARNING: outside the kit's density range: Metal2, Metal3

Own checks on the routed chip, with every level's netlist and extracted parasitics in one
session per corner (``make own-checks``, 6_final.odb of chip-22):

::

    corner clock       pins  insertion ns  limit  skew ns  limit
    slow   CLK_CORE   13024         7.362   6.00    2.891   0.70
    slow   SCK          208         1.963   3.50    0.392   0.50
    slow   CLK_WAKE     223         2.324   3.50    0.176   0.50
    slow   TxD/TxEN      32         6.597           2.005   0.35
    slow   u_part0    2716   earliest 4.681   latest 4.772
    slow   u_part1    2716            4.574          4.665
    slow   u_part2    2716            5.906          5.996
    slow   u_part3    2716            6.519          6.609
    check_output_window: miss: slow: TxD[12] settles 12.274 ns after OSC_IN, after 12.0 ns
    check_output_window: miss: slow: the 32 pins spread over 3.713 ns, TxD[12] late against TxD[5] early
    check_flat_timing: func/slow setup: 726 endpoints fail, 333 of them on paths that cross a partition boundary
    VIOLATION setup -19.4526 top u_relay.beat_valid$_DFF_PN0_/Q _16976_/D

SCK and CLK_WAKE now meet their targets. CLK_CORE does not: the routed clock nets to the two
south partitions arrive 1.3 to 1.9 ns after those to the north ones, which the tree stage had
balanced on placement estimates, and the merge registers carry their 1.2 ns of useful skew. The
setup misses sit on the nets between the crossing group and the band (``beat_valid``,
``rly_in_en``), which were not repaired after the global route: the estimate there read
-9 ns and the extracted timing -19 ns, so those routes really are long. Next, in this order:
route the clock nets first with a rule of their own, repair timing on the global routes before
the detailed route, repair antennas at the global route, and put the partition's merge pins
nearest its inner corner.

The whole sign-off run of chip-22 (``signoff run signoff/cbg_chip.toml``, 80 minutes, DRC most of
it) ended ``SIGNOFF FAIL``: 15 checks passed (among them bench, coverage, gate-level simulation,
placement, macros, power and the timing configuration checks). Timing, electrical, antenna,
routing, LVS and DRC fail as listed in signoff/pending; DRC on seven rules, namely Metal2 and
Metal3 density after the fill (M2.j, M2Fil.h, M3Fil.h), pad straps over 30 um wide without slits
(Slt.c on TopMetal1 and TopMetal2) and their TopVia2 arrays (TV2.a, TV2.b). Structure, crossings,
equiv, rtl, grid and IR failed for gaps in signoff/cbg_chip.toml, which were filled after the run
and pass in runs of those checks alone.

.. image:: images/chip-routed.png
   :alt: Routed chip-22: pad ring, band with its four SRAMs and the 2x2 partitions, drawn from the DEF with the partitions as abstracts
