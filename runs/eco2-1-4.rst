Runs eco2-1 to eco2-4: the metal-only stage for CR-2 on a kept 1.1 build
=========================================================================

Each run applied ``flow/eco2/cr2.py`` (by hand with 8 threads, then ``make eco2``) to a copy of the release 1.1
run's build: the 1.1 chip's final database ``build/cbg_chip_eco/6_final.odb``, its GDS and the partition's views.
The stage takes the spares of one group off their tie nets, routes the new nets, and compares every net's wires
before and after. The four runs decided how the route holds every other net, how a tapped net keeps its wire, and
which net gives address bit 1.

eco2-1: holding the other nets
------------------------------

The stage first made every untouched net special for the route, with its wire's segments and vias as special
wires, detached its own wire, and attached that wire again after the route. The touched nets were ripped up and
routed whole. Three stops came in turn:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
    [ERROR DRT-0155] Guide in net _02110_ uses layer TopMetal1 (12) that is outside the allowed routing range
                     [Metal1 (2), Metal5 (10)] with via access on [Metal1 (2)].
    [ERROR DRT-0300] Preferred access point is not found

The first stop went unseen, because a Tcl error in a Python session returns without stopping it: the stage now
wraps every command in a catch that stops it. The second came from the 1.1 route's guides, which the database keeps
for every net; they are cleared before the route. The third came from the pin access that the database stores,
which the router can no longer match once most nets are special; it is cleared too, and the router computes it
again (53,055 instances, 259 unique).

eco2-2: tapped nets routed whole
--------------------------------

With those fixes the stage finished. Of 15,076 nets, 15,059 were held, and exactly the 16 touched nets had new
wires. The router left two violations against held nets, at pins that the 1.1 wires reach cleanly::

    Metal Spacing  net:_07894_ net:reg_write  (874.46, 1841.85) - (874.66, 1842.02) on Metal2
    Metal Spacing  net:_00720_ net:net5629    (1232.84, 1846.39) - (1233.02, 1846.42) on Metal2

Both nets had lost their 1.1 wires only because they gained a load. The stage now keeps a tapped net's wire and
routes only the new branch. The branch is a net of its own for the route, holding the new pin and a pin cut into
the nearest Metal2 to Metal5 segment of the old wire, at least 1 um from a via, with the held segment opened 0.5 um
either side. After the route its wire is appended to the old wire without the reference to the cut pin, and the
new pin returns to the tapped net.

eco2-3: branches, and the wire patches
--------------------------------------

The path iterator of OpenDB leaves out a wire's patches (RECT), and the DEF of the 1.1 chip holds 29,071 of them,
so the held nets' special wires lacked their patches. The stage now reads every net's routing statements from a DEF
that it writes before and after the route: the patches of held nets go into their special wires, a branch's patches
are copied by their offsets, and the comparison of wires is made on those statements. All six tapped nets kept
their old statements and gained a branch. The router's last report had seven entries, six between a branch and its
own tapped net at the cut (one net once joined) and one against a held net at ``reg_read_data[0]/D``. The sign-off
command's routing check, run on the joined database (``--only routing,antenna``), passed it:

::

    PASS  antenna      1 of 1 items passed, 15 s
    PASS  routing      6 of 6 items passed, 74 s

eco2-4: sign-off of the first layout
------------------------------------

``make eco2-signoff`` (10 cores, no ``--record``) on the stage of commit 4e1a9ff, with two changes to its reports
that commit dc46333 holds, gave SIGNOFF FAIL with 30 checks passed:

::

    FAIL  electrical   19 of 28 items passed, 370 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst place5340/X 9 (at most 8)
    FAIL  record  (no row for cbg_chip_eco2 in runs/signoff.csv, since the run was made without --record)

The decode took address bit 1 from ``net5339``, the buffered copy that ``place5340`` drives toward the read-data
registers, and that net had 8 loads already. Everything else passed, ``frozen`` with its 10 items (base layers,
placement and the grid layers among them) and the goals with cells added, removed, moved and resized 0 and
``nets_rerouted`` 16, equal to the stage's count.

.. csv-table::
   :header-rows: 1

   "Figure","1.1 (release-1.1)","eco2-4"
   "Setup, func, slow","+0.106 ns","+0.105 ns"
   "Hold, fast","+0.071 ns","+0.071 ns"
   "Cell area","305,705 um²","305,705 um²"
   "Wire length","1,508,400 um","1,509,700 um"
   "Power, workload","99.1 mW","99.1 mW"
   "Synthesized cells (``files.synth``)","11,447","11,399 (CR-2 patched RTL)"

The next layout takes bits 1 and 0 as the read-data side's own decode, ``_12619_/Y``
(NAND of NOT ``reg_address[0]`` and ``reg_address[1]``, 6 loads), and builds the write term as NOR of it with the
inverted write strobe (run eco2-5).
