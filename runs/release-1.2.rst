Release 1.2: make signoff from a clean checkout
================================================

The release run is one ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` in a fresh clone of commit 4394723,
with an empty build folder and the lock reachable from the start. It started at 02:24:32 UTC and ended at
04:40:16 with exit status 0, after 2 hours 16 minutes. The partition's stages ran on 8 threads, the chip's on 6,
its detailed route, both ECOs and the CR-2 stage on 8, and the sign-off runs on 6 (partition) and 12 (chip).

Verdicts
--------

::

    SIGNOFF PASS cbg_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cbg_chip_eco2: 31 passed; not applicable: rebuilt, faults, record

signoff/pending was empty. The chip's ``record`` check had nothing to compare, since runs/signoff.csv held no row
of ``cbg_chip_eco2`` before this run; the run wrote them. ``frozen`` passed all 10 items against the 1.1
database (ports, pins, outline, placement, base layers, clock tree, and TopVia1, TopMetal1, TopVia2 and TopMetal2
with 0 changes), and ``goals`` its 10 (cells added, removed, moved and resized 0, ``nets_rerouted`` 16 within 16,
and the bench and die goals).

The base against its digest
---------------------------

The run rebuilt release 1.0 and applied CR-1, as the release 1.1 run did, with the same counts: 23 buffers in
20 nets and 2 cells resized in the 1.0 ECO's buffering pass, 14 drivers sized, antenna rounds of 23 + 35 diodes on
12 nets and 3 + 7 on 2 nets, and in the CR-1 stage 10 diodes on ``quarantine[4]`` and ``eco_cr1_net_qevent``. Make
then wrote the digest of the 1.1 base and compared it with the committed one before the CR-2 stage::

    base_digest: tools and kit: same
    base_digest: PASS (tools, kit, both databases and 58 GDS layers as in runs/base-1.2.json)

The committed digest was made by run base-1 on this machine (a clean clone of commit 9966351, whose flow up to the
1.1 GDS is that of this commit), with OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8 (its Python module 0.30.12) and the
kit ihp-sg13g2 0.3.0, which has no commit record and is named by the hash of its 1,091 files. The kept build of
the release 1.1 run (commit 6b49af9) gives the same digest in every hash: its three databases are the same bytes as
base-1's, and its GDS differs from base-1's only in the file's time stamp. So the base of release 1.2 is the
database of the release 1.1 run. Release 1.0's database was not kept, and has no digest; the 1.0 chip rebuilt here
gives release 1.0's recorded sign-off figures (runs/release-1.1.rst, Stages).

The CR-2 stage
--------------

The stage took six gates of ``spare_01`` (913.4, 1820.1 um, 183 um from QEVENT; the other groups within 250 um,
``spare_00`` and ``spare_06``, are 199 and 244 um away with longer taps), cleared dont_touch on them only, and
left 293 spares. It held 15,059 nets as special wires, routed 6 new nets and 6 branches, and found 16 nets changed,
none of them untouched by the change, and no net over the antenna ratio. The router's last report held one entry
against a held net (``net5629`` at ``reg_read_data[0]/D``), which sign-off's routing check does not find on the
joined database.

.. csv-table:: New wire and setup slack, slow corner, mode func (reports/eco2_nets.rpt, eco2_slack.rpt)
   :header-rows: 1

   "Net","Change","New wire (um)","Layers","Setup slack (ns)"
   "``reg_write_data[14]``","branch to the NAND2","494.1","Metal2 to Metal5","+3.361"
   "``_07886_`` (bits 1:0 decode)","branch to the NOR2","258.3","Metal2 to Metal5","+0.850"
   "``eco_cr1_net_clear``","moved to the OR2","200.8","Metal4, Metal5","+2.304"
   "``eco_cr2_net_clear_any``","new, OR2 to ``eco_cr1_hold/A``","208.5","Metal1, Metal4, Metal5","+2.304"
   "``eco_cr1_net_address_hi_zero``","branch to the AND2","44.1","Metal3, Metal4","+4.461"
   "``eco_cr1_net_address_023_zero``","branch to the AND2","43.2","Metal2 to Metal4","+4.740"
   "``reg_write``","branch to the inverter","20.7","Metal3, Metal4","+4.795"
   "``_00720_``","branch to ``reg_read_data[0]/D``","13.1","Metal2, Metal3","+0.491"
   "four short new nets in the group","new","3.7 to 15.5","Metal2, Metal3","+3.458 to +5.590"
   "``spare_01_tie_net_0``, ``_1``","pins removed","17.9, 73.4","Metal2, Metal3","untimed"
   "``eco_cr1_net_data_0``","its load removed","0","","unloaded"

The GDS keeps the 1.1 metal fill outside the 15 fill tiles that the new wires cross; in those tiles the fill of
Metal1 to Metal5 is new. Outside them the new fill and the released one were equal, shape for shape
(reports/eco2_refill.json). The density deck passed in sign-off's ``drc``.

Figures
-------

.. csv-table::
   :header-rows: 1

   "Figure","Release 1.2","Release 1.1"
   "Setup, slow: func / standby / shift (outputs included)","+0.087 / +1.570 / +0.799 ns","+0.106 / +1.570 / +0.799 ns"
   "Worst setup path","``reg_address[6]`` to ``minislot[2]``","the same"
   "Hold, fast: func / standby / shift","+0.072 / +0.112 / +0.072 ns","+0.071 / +0.112 / +0.071 ns"
   "MISO, mode func, 20 ns budget, slow / fast","+17.791 / +23.151 ns","+17.803 / +23.154 ns"
   "Core-ready route to MISO, 8 ns bound","met by +7.312 ns","+7.351 ns"
   "Static IR drop, chip share, worst rail","0.502% (VSS)","0.502%"
   "Power, workload, typical","99.1 mW","99.1 mW"
   "Cell area of the top","305,705 um²","305,705 um²"
   "Wire length","1,509,672 um","1,508,400 um"
   "Cells of the patched RTL's synthesis (``files.synth``)","11,399","11,447"
   "Lines / branches covered","96.6% / 96.7%","96.6% / 96.6%"
   "Mutants caught, all / control","26 of 30 / 17 of 20","26 of 30 / 17 of 20"

The worst path lost 19 ps without a change to its cells or wires: ``reg_address[6]`` reads 3.1 fF more, the
coupling of a new wire beside it (run eco2-5).

Own checks on the 1.2 chip
--------------------------

.. csv-table::
   :header-rows: 1

   "Check","Result"
   "``make chip-views`` (the 1.2 chip's views)","PASS, 19 files"
   "``check_floorplan`` (partition)","PASS, 8 checks"
   "``check_fourstate`` (final netlists)","PASS"
   "``check_scan_shift`` (final databases)","PASS: core chain 3,236 bits, always_on 5,007, each partition 2,723, 0 mismatches"
   "``check_flat_timing``","PASS, no negative slack at any corner or mode"
   "``check_clocks``","PASS: CLK_CORE 4.186 ns and 0.299 ns slow, 1.717 ns and 0.112 ns fast; 23 spare clock pins tied"
   "``check_output_window``","PASS: 7.998 to 9.559 ns slow, 3.163 to 4.076 ns fast; spread 1.561 and 0.913 ns"
   "``check_ir_sum``","PASS: VDD 0.439%, VSS 0.473%"
   "``check_floorplan_chip``","PASS, 13 checks"
   "``check_signal_layers``","PASS"
   "``check_shift_capture``","PASS, 2,631 of 2,631 SCE pins at 1"
   "``check_channels`` (routed wires)","PASS, 37 of 37"
   "``reset_slack``","PASS: core reset into ``u_timebase.offset_owed[4]`` +2.338 ns at slow; partition releases +5.718 ns setup, +0.394 ns hold"
   "``check_gds_layers`` (1.2 against 1.1)","PASS: 14 of 58 layers differ, all Metal1 to Metal5, Via1 to Via4 and their fill"
   "``bench_trace`` (``bench-trace-eco2``, revision 3 RTL)","PASS: restart, resets and standby traced, no frame lost, wakeup 1,005 CLK_WAKE cycles at worst"

TopVia1, TopMetal1, TopVia2, TopMetal2, Activ, GatPoly, Cont, the implants, NWell, the diode and the SRAM and pad
layers are equal in the two GDS files. After the run, ``make bench-trace-netlist-eco2`` in the same clone traced
the 1.2 chip's final netlist (written from its database without fill) beside the partition's:
``bench_trace: PASS (restart, resets, standby traced)``, no frame lost at a restart and the core ready 1,005
CLK_WAKE cycles after a wakeup at worst.


First candidate (commit 9270244)
--------------------------------

The first release run started at 00:40 UTC with ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` in a clean
clone of commit 9270244, whose stage kept new wires half a micron off the ``reg_address`` nets by keep-outs during
the route (run eco2-5). It rebuilt release 1.0 and the 1.1 base, and the base equalled its digest::

    base_digest: PASS (tools, kit, both databases and 58 GDS layers as in runs/base-1.2.json)

The partition's sign-off run passed (28 checks). The stage changed the same 16 nets as in eco2-5, but the
chip's sign-off run failed its routing check:

::

    FAIL  routing      5 of 7 items passed, 420 s
            fail rules/Metal_Spacing/Metal3: 1 in .../routing/violations.txt: _04885_ and _07886_ at 1057.440 1848.730 um
            fail rules/Min_Area/Metal3: 1 in .../routing/violations.txt: _07886_ at 1057.440 1848.517 um

The branch of ``_07886_`` ran on Metal5 to x = 1057.44 um and came down to Metal2 and back up to Metal3 there,
round the keep-outs, through a Metal3 pad 0.12 um below ``_04885_``'s Metal3 wire. The router, which saw
``_04885_`` as special wires beside a keep-out, reported nothing at that place. The run was stopped at 02:20,
before its own checks, and the keep-outs were taken out again (commit 4394723): the layout is eco2-5's, whose
whole sign-off run had passed every check but its record. Every other check of the candidate's chip sign-off that
had finished passed, ``frozen`` (10 items), ``slack``, ``electrical``, ``lvs`` and ``antenna`` among them.
