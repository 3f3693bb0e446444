Runs
====

Every run that reached a recorded stage is listed below, with a record for each
run that decided something. Partition runs are named ``part-N`` and chip runs
``chip-N``. The first-synthesis cell counts that set FAULT_LOG_DEPTH are in
`First synthesis and FAULT_LOG_DEPTH <synth-depth.rst>`_.

Setup is taken at the slow corner (1.08 V, 125 C) and hold at the fast corner,
both with 5% OCV, 3% setup uncertainty and 50 ps hold uncertainty. Runs part-1
to part-6 and chip-1 to chip-12 have no clock tree, so their clocks are ideal
and their parasitics are placement estimates. Part-7 to part-10 are routed and
extracted, and their timing and DRC figures are the sign-off command's or the
router's. Chip runs see each partition through an abstract, chip-13 to
chip-16 and chip-19 to chip-22 through the routed partition's own views, so
every chip figure before chip-22's sign-off run is an estimate.

Overflow is the global placement overflow for part-1 to part-6, the global
route overflow for part-7 to part-10, the number of overflowing gcells
after global route for chip-3 to chip-16, and the wire overflow of the
three-dimensional router (3D) for chip-21 to chip-24 and of the
two-dimensional router (2D), as the stage uses it, from chip-25 on. Area is the design
area of cells and SRAMs for a partition and the top's own cell area for the
chip. Chip-21 and chip-22 are detail-routed; the WNS, TNS and hold of chip-21
are global-route estimates, those of chip-22 to chip-24 the sign-off run's
(chip-23's hold is the functional mode's; shift-mode hold is in its record). Every run
up to chip-22 was made on an uncommitted working tree, and the commits that
followed hold its scripts; chip-23 names its commits. Part-1 to part-7 used
FAULT_LOG_DEPTH 4, and part-8 onwards 8.

===========  =====  =============================  =========  =========  =========  ==============  =====  =============  ================================================================
Run          Level  Stage reached                  WNS (ns)   TNS (ns)   Hold (ns)  Overflow        DRC    Area (um²)     Source
===========  =====  =============================  =========  =========  =========  ==============  =====  =============  ================================================================
part-1       part   placement                      -1.193     -2.936     -0.260     0.099           --     391,095        uncommitted working tree
part-2       part   placement                      +0.025     0.000      -0.268     0.099           --     391,137        uncommitted working tree
part-3       part   placement                      -0.015     -0.015     -0.276     0.099           --     388,782        uncommitted working tree
part-4       part   placement                      +0.293     0.000      -0.263     0.100           --     393,487        uncommitted working tree
part-5       part   placement, trial global route  +0.254     0.000      -0.258     0.100, route 0  --     393,428        uncommitted working tree
part-6       part   placement, clean build         +0.347     0.000      -0.230     0.100           --     393,864        uncommitted working tree
chip-1       chip   placement                      -10.32     -7,361     -0.38      not routed      --     272,000        uncommitted working tree
chip-2       chip   placement, setup repair        -4.13      -1,912     -0.38      not routed      --     272,900        uncommitted working tree
chip-3       chip   placement, global route        -33.75     -2,306     -0.42      5,562           --     275,464        uncommitted working tree
chip-4       chip   placement, global route        -33.71     -1,599     -0.40      1,829           --     282,192        uncommitted working tree
chip-5       chip   placement, global route        as chip-4  --         --         163             --     282,192        uncommitted working tree
chip-6       chip   placement (make chip)          -33.80     -34.28     +0.195     not rerun       --     285,322        uncommitted working tree
chip-7       chip   placement                      +0.006     0.000      -0.342     not routed      --     about 274,000  uncommitted working tree
chip-8       chip   placement                      -0.719     -0.719     -0.331     not routed      --     not recorded   uncommitted working tree
chip-9       chip   placement                      -4.16      -7.04      -0.318     not routed      --     not recorded   uncommitted working tree
chip-10      chip   placement                      +0.584     0.000      -0.356     not routed      --     273,820        uncommitted working tree
chip-11      chip   placement                      -1.885     -2.81      -0.287     not routed      --     not recorded   uncommitted working tree
chip-12      chip   placement                      +0.483     0.000      -0.256     not routed      --     273,964        uncommitted working tree
part-7       part   final, extracted (depth 4)     +0.361     0.000      -0.053     route 0         0      407,632        uncommitted working tree
part-8       part   sign-off run                   +0.319     0.000      +0.083     route 0         0      443,508        uncommitted working tree
part-9       part   sign-off run (OPEN)            +0.335     0.000      +0.082     route 0         0      443,985        uncommitted working tree
chip-13      chip   placement, partition views     +0.095     0.000      -0.280     not routed      --     not recorded   uncommitted working tree
chip-14      chip   clock trees, fenced wake regs  +0.031     0.000      +0.052     29,836          --     not recorded   uncommitted working tree
chip-15      chip   clock trees, global route      -0.842     -0.842     +0.059     930             --     not recorded   uncommitted working tree
chip-16      chip   clock trees, global route      +0.115     0.000      +0.043     1,191           --     273,238        uncommitted working tree
part-10      part   sign-off run (OPEN)            +0.335     0.000      +0.082     route 0         0      443,985        uncommitted working tree
chip-17      chip   clock trees, trial route       -1.183     -1.183     +0.053     5-pass trial    --     not recorded   uncommitted working tree
chip-18      chip   clock trees, trial route       -0.147     -0.147     +0.042     5-pass trial    --     not recorded   uncommitted working tree
chip-19      chip   clock trees                    -0.920     -0.920     +0.051     stopped         --     not recorded   uncommitted working tree
chip-20      chip   clock trees                    +0.114     0.000      +0.051     stopped         --     not recorded   uncommitted working tree
chip-21      chip   detailed route, stopped        -29.662    -291.902   -1.765     4,668 (3D)      2      not recorded   uncommitted working tree
chip-22      chip   GDS, sign-off run (FAIL)       -19.453    -1,481     -0.399     2,436 (3D)      0      273,000        uncommitted working tree
chip-23      chip   GDS, sign-off run (FAIL)       -1.245     -5.012     +0.103     2,147 (3D)      76     292,590        commits f9a61f3, fa12eac
part-11      part   sign-off run (PASS)            +0.335     0.000      +0.082     route 0         0      443,985        commit 1dfa347
chip-24      chip   GDS, sign-off run (FAIL)       -0.797     -1.534     +0.036     1,868 (3D)      248    297,253        commits 22faba3, 9c78adf
part-12      part   sign-off run (PASS)            +0.387     0.000      +0.056     route 0         0      443,853        commits 66eaa4e, cd2b570
chip-25      chip   GDS, sign-off run (FAIL)       -0.342     -0.908     +0.028     0 (2D)          1      301,430        commits bc70792, 66eaa4e, b19df8e
part-13      part   sign-off run (PASS)            +0.275     0.000      +0.059     route 0         0      444,094        commit 03f6b55
chip-26      chip   GDS, sign-off run (FAIL)       -0.119     -0.601     +0.070     0 (2D)          0      301,043        commits ba12303, 919e622, e1e57a5
chip-27      chip   GDS, sign-off run (FAIL)       +0.211     0.000      +0.069     0 (2D)          0      301,169        commits ba12303, 919e622, dad8602
rel-1.0      both   make signoff, clean build      +0.185     0.000      +0.071     0 (2D)          0      301,392        commit 987d0d5 (clone made at 3ea9ba2)
eco-1        chip   ECO, sign-off run stopped      --         --         --         --              --     not recorded   uncommitted working tree
eco-2        chip   ECO, sign-off run lost         --         --         --         --              --     not recorded   commit 4ac9996
eco-3        both   make signoff, clean build      not read   not read   not read   --              --     not read       commit 3f0dbda
eco-4        both   make signoff, clean build      -0.230     -0.929     +0.072     --              0      305,710        commit 9aeedac
eco-5        chip   ECO and sign-off on eco-4      +0.106     0.000      +0.071     --              0      305,705        commit 6b49af9
rel-1.1      both   make signoff, clean build      +0.106     0.000      +0.071     --              0      305,705        commit 6b49af9
eco2-1       chip   metal ECO, stopped             --         --         --         --              --     not recorded   uncommitted working tree
eco2-2       chip   metal ECO                      not timed  not timed  not timed  --              2      305,705        uncommitted working tree
eco2-3       chip   metal ECO, routing check       not timed  not timed  not timed  --              0      305,705        uncommitted working tree
eco2-4       chip   metal ECO, sign-off run        +0.105     0.000      +0.071     --              0      305,705        commit 4e1a9ff
eco2-5       chip   metal ECO, sign-off run        +0.087     0.000      +0.072     --              0      305,705        commit dc46333
base-1       both   1.1 base, clean build          --         --         --         --              --     305,705        commit 9966351
rel-1.2a     both   make signoff, stopped          not read   not read   not read   --              2      305,705        commit 9270244
rel-1.2      both   make signoff, clean build      +0.087     0.000      +0.072     --              0      305,705        commit 4394723
part-20      part   2.0, sign-off run              +0.198     0.000      +0.080     0               0      437,422        commits ac1ee90 and 31b39f4
chip-30      chip   2.0, global route              -2.702     not read   +0.050     0 (2D)          --     not read       commit 38731e0, RTL of ac1ee90
chip-31      chip   2.0, sign-off run              +0.386     0.000      -0.029     0 (2D)          0      302,319        commits 74a4773 and 7a978c5
chip-32      chip   2.0, clean build, stopped      --         --         --         --              --     not recorded   commit f158f35 (DPL-0033 in placement)
rel-2.0a     both   make signoff, stopped          --         --         --         --              --     not recorded   commit 2d55891 (GRT-0183 in global route)
chip-33      chip   2.0, global route, stopped     +0.274     0.000      +0.010     0 (2D)          --     not recorded   commit 0e81062 (stopped in detailed route)
rel-2.0b     both   make signoff, stopped          --         --         --         --              --     not recorded   commit 0e81062 (partition lvs could not run: magic without HOME)
rel-2.0c     both   make signoff, clean build      -1.328     -14.680    +0.043     0 (2D)          0      314,299        commit 6b70e96 (chip FAIL: slack, grid, ir)
rel-2.0d     both   make signoff, stopped          --         --         --         --              --     not recorded   commit 4daefcb (stopped for da8c66f)
chip-34      chip   trial from global route        +0.470     0.000      +0.057     0 (2D)          --     not recorded   commit 4daefcb on rel-2.0c's build
rel-2.0      both   make signoff, clean build      +0.517     0.000      +0.054     0 (2D)          0      314,436        commit da8c66f (SIGNOFF PASS both)
rel-2.1a     both   make signoff, clean build      +0.656     0.000      +0.055     not read        4,096  not read       commit 2f77209 (chip FAIL: drc, lvs, levels, record)
rel-2.1b     both   make signoff, stopped          --         --         --         --              --     not recorded   commit 49969fc (session ended in the chip's ECO)
rel-2.1c     both   make signoff, clean build      +0.639     0.000      +0.057     not read        --     not read       commit 640d39c (chip FAIL: partition report not yet written)
rel-2.1d     both   make signoff, clean build      +0.639     0.000      +0.057     not read        0      308,123        commit 8dced5e (SIGNOFF PASS both; check_channels 93 for 90)
merge-45     chip   trial to global route          +0.944     0.000      +0.008     not read        --     not read       640d39c and an uncommitted regions.py
merge-20     chip   trial, stopped in placement    --         --         --         --              --     not recorded   640d39c and an uncommitted regions.py (DPL-0036)
merge-pins   chip   trial to global route          -0.388     not read   not read   not read        --     not read       640d39c and an uncommitted regions.py
gates        chip   trial to global route          +0.944     0.000      +0.008     not read        --     not read       8dced5e and an uncommitted regions.py
trees        chip   trial to global route          +0.944     0.000      +0.002     not read        --     not read       8dced5e and uncommitted local_trees.py
gates-trees  chip   trial to global route          +0.944     0.000      +0.004     0 (2D)          --     not read       scripts of 36148c3 (check_channels 33 of 33)
rel-2.1e     both   make signoff, clean build      +0.411     0.000      +0.057     not read        0      307,960        commit 36148c3 (release 2.1: SIGNOFF PASS both, every own check)
rel-2.2a     both   make signoff, trial            +0.580     0.000      +0.062     0 (2D)          0      310,277        RTL of 5612bab on rel-2.1e's build (record only fails)
rel-2.2b     both   make signoff, clean build      +0.580     0.000      +0.062     0 (2D)          0      310,277        commit 5612bab (SIGNOFF PASS both, every own check; gating proof fails)
rel-2.2c     both   make signoff, clean build      +0.580     0.000      +0.062     0 (2D)          0      310,277        commit 62428f7 (release 2.2: SIGNOFF PASS both, every own check)
grid-tm2a    chip   power grid, trial              --         --         --         --              --     --             a843992's grid: 37 TM2.bR markers (check-topmetal2-early)
grid-tm2b    chip   power grid, trial              --         --         --         --              --     --             commit 2d6469b: 0 TM2.bR markers; 2 TM2.b slits, seen later
rel-2.3a     both   make signoff, clean build      +0.579     0.000      +0.051     0 (2D)          2      310,228        commit 2d6469b (chip FAIL: drc, 2 TM2.b slits)
grid-tm2c    chip   power grid, trial              --         --         --         --              --     --             commit 779a56b: 0 TM2.bR markers, kit's TopMetal2 table clean
rel-2.3b     both   make signoff, clean build      +0.579     0.000      +0.051     0 (2D)          0      310,228        commit 779a56b (release 2.3: SIGNOFF PASS both, every own check)
===========  =====  =============================  =========  =========  =========  ==============  =====  =============  ================================================================

The WNS of chip-3 to chip-6 is set by the CS_N path into the wake domain. The
worst CLK_CORE path was -3.78 ns in chip-3, -4.52 ns in chip-4 and -0.48 ns in
chip-6. Chip-5 changed only the channel supply stripes of chip-4, and its WNS is
the same. Chip-12 is the chip placement of record.

Runs eco-1 to eco-5 and rel-1.1 apply the CR-1 ECO of release 1.1 to the
routed release 1.0 chip. Their timing and DRC figures are the ECO's sign-off
run's, their area is the top's cell area after the ECO, and overflow has no
entry, since the ECO routes only the nets that it touches.

Runs eco2-1 to eco2-5 apply the metal-only CR-2 ECO of release 1.2 to a
copy of the release 1.1 run's kept build, with the same conventions; eco2-2's
DRC entry is the router's count against held nets. Run base-1 rebuilt the
1.1 base from a clean clone on the same machine for its digest
(runs/base-1.2.json), and equals the release 1.1 run's build in every hash
(runs/release-1.2.rst).

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Record
     - What it decided
   * - `part-1 <part-1.rst>`_
     - Port registers are fixed at their pins before placement.
   * - `part-2 <part-2.rst>`_
     - Output port buffers are ``sg13g2_buf_4``, and the pad output budget
       is 1.5 ns to the partition pin.
   * - `part-3 <part-3.rst>`_
     - The scan chain ends near ``scan_out``, and ``part_id`` gets 1.0 ns.
   * - `part-4 <part-4.rst>`_
     - The scan enable is buffered and tie cells are spread before placement.
   * - `part-5 <part-5.rst>`_
     - The merged relay inputs get a 2.5 ns input budget.
   * - `chip-1 <chip-1.rst>`_
     - The partition abstract is timed on a trial clock tree.
   * - `chip-2 <chip-2.rst>`_
     - Setup repair runs at placement.
   * - `chip-3 <chip-3.rst>`_
     - The chip constraints pass the early check, and the CS_N wake path
       needs a change in the RTL.
   * - `chip-4 <chip-4.rst>`_
     - Tie fanout repair and the scan-enable tree, as in the partition.
   * - `chip-5 <chip-5.rst>`_
     - Narrow TopMetal1 stripes in the channels.
   * - `chip-6 <chip-6.rst>`_
     - The relay merge needs a registered ``part_active`` mask.
   * - `chip-7 <chip-7.rst>`_
     - Channels rounded onto the grids, a denser merge crossing and
       timing-driven global placement (chip-7 to chip-11).
   * - `chip-12 <chip-12.rst>`_
     - Four core supply pairs, one per side, and the core ring is not yet
       joined to the pads.
   * - `part-7 to part-9 <part-7-9.rst>`_
     - Hold is repaired at global route with a 0.15 ns margin, slow SRAM
       inputs get a buffer ahead of hold repair, and the partition reaches a
       full sign-off run that is OPEN only on function items.
   * - `chip-13 to chip-16 <chip-13-16.rst>`_
     - The chip reads the routed partition views and builds its clock trees;
       the vertical channel still overflows at global route, so no chip
       detailed route was started.
   * - `part-10 <part-10.rst>`_
     - The partition rebuilds from an empty folder with the same figures, and
       its abstract leaves TopMetal1 open between the supply pins.
   * - `chip-17 to chip-22 <chip-17-22.rst>`_
     - Placement groups for the crossing and the wake domain, a balanced
       CLK_CORE tree with useful skew on the merge registers, the
       three-dimensional global router, and the first routed chip with GDS
       and a full sign-off run.
   * - `chip-23 <chip-23.rst>`_
     - The partitions get a clock trunk of their own, clocks route on the
       signal layers, timing and antennas are repaired on the global routes,
       the merge runs without useful skew, and the detailed route ends after
       eleven passes; the second full sign-off run.
   * - `part-11 <part-11.rst>`_
     - The bench catches 26 of 30 partition mutants, and the partition's
       whole sign-off run passes.
   * - `chip-24 <chip-24.rst>`_
     - The test-mode net gets a tree, shift-mode hold is left off the
       functional crossings, the route is followed by an extraction and an
       ECO stage whose repair stays off after it detoured the crossing's
       nets, and the chip's whole sign-off run fails on the crossing,
       antennas, a few electrical pins and 0.8 ns of setup.
   * - `part-12 <part-12.rst>`_
     - The partition's top-side pins are split by destination (relay and
       clock at the inner corner's south edge, band ports on the north edge,
       chain ends beside branch 0), a net that keeps a port's name apart from
       its port is renamed before the netlist is written, and the whole
       sign-off run passes.
   * - `chip-25 <chip-25.rst>`_
     - The crossing holds no rows, pins or supply shapes, the concentrator
       moves to the band, the global route is two-dimensional again and has
       no overflow before the detailed route, the merge's controls are
       registered beside it, and the ECO's repair and rerouting run by
       default.
   * - `part-13 <part-13.rst>`_
     - The relay outputs ``rly_ok`` and ``rly_stream`` get a 7.0 ns output
       budget from the chip's measured need, and the whole sign-off run
       passes.
   * - `chip-26 <chip-26.rst>`_
     - The guardian's QUARANTINE request comes from registers, the
       placement regions are released before the clock trees, the merge
       registers get a tree of their own off the partition root, slow SRAM
       inputs get a buffer at the global route, and the ECO puts diodes on
       the routed nets and moves the cells of a supply short out from under
       the stripes; routing, LVS, DRC and CLK_CORE skew pass.
   * - `chip-27 <chip-27.rst>`_
     - The ECO runs in two passes, the second on a fresh extraction and
       sizing cells in place only; setup, slew and capacitance pass, and
       every check but one antenna net passes.
   * - `release-1.0 <release-1.0.rst>`_
     - One ``make signoff`` from a clean build: SIGNOFF PASS for the
       partition and the chip, and every own check but the two scan-shift
       checks, whose netlist writer was then corrected.
   * - `eco-1 and eco-2 <eco-1-2.rst>`_
     - The CR-1 ECO's new nets are named apart from its cells, and its
       counts bound the ECO configuration's goals.
   * - `eco-3 and eco-4 <eco-3-4.rst>`_
     - Release 1.1 candidates that failed: the address decode goes among
       the address registers, the spare cells' supply pins are joined
       before dont_touch, ``[frozen]`` except names only the registers that
       add clock pins, and two own checks learn the spares and the diode
       cell's layers.
   * - `eco-5 <eco-5.rst>`_
     - Those fixes pass the ECO's sign-off run but its record, and the
       release 1.1 run starts from commit 6b49af9.
   * - `release-1.1 <release-1.1.rst>`_
     - One ``make signoff`` from a clean build of commit 6b49af9: SIGNOFF
       PASS for the partition and the ECO'd chip, ``frozen`` included, and
       every own check on the ECO'd chip passes.
   * - `eco2-1 to eco2-4 <eco2-1-4.rst>`_
     - The metal-only stage for CR-2: every untouched net held as special
       wires, tapped nets keep their wires and gain routed branches, patches
       read from the DEF; the first layout fails only the fanout limit at the
       buffered address bit 1.
   * - `eco2-5 <eco2-5.rst>`_
     - The decode from the read-data side passes sign-off but its record.
       A new wire's coupling takes 19 ps from the worst path; keep-outs
       beside the address nets win them back but fail the first release
       candidate's routing check, and are taken out.
   * - `release-1.2 <release-1.2.rst>`_
     - One ``make signoff`` from a clean build of commit 4394723: the base
       equals its digest, SIGNOFF PASS for the partition and the 1.2 chip,
       ``frozen`` with the base layers included, and every own check on the
       1.2 chip passes; the first candidate's failure.
   * - `power-1.2 <power-1.2.rst>`_
     - Release 1.2's power by group, unit and register group, the minimum
       gate group and the gating list of 2.0, with each group's expected
       saving.
   * - `part-20 <part-20.rst>`_
     - The first gated partition: one chain through 105 register gates,
       5.047 mW against 19.633, sign-off fails only gate-level scan (an RTL
       assertion of the top), mutants (24 of 30) and the record.
   * - `chip-30 and chip-31 <chip-30-31.rst>`_
     - The gated chip's first global route detours relay merge nets round a
       partition (-11.1 ns); routed resistance-aware it meets setup.
   * - `chip-32 and chip-33 <chip-32-33.rst>`_
     - The clean build stops twice: the lockup delay cell is removed by the
       timing-driven placement and made again unplaced (DPL-0033), and the
       antenna repair's jumpers end in a heap underflow of the router
       (GRT-0183); dont_touch and diodes only get past both.
   * - `Release 2.0 candidates <release-2.0-candidates.rst>`_
     - rel-2.0a to rel-2.0d and chip-34: magic needs a HOME, the lockup
       delay cell's supplies, the four-state check on the gated RTL, and a
       1.5 ns setup margin at global route for the rate-correction path that
       lost 1.3 ns to extraction.
   * - `Release 2.0 <release-2.0.rst>`_
     - One ``make signoff`` from a clean clone of commit da8c66f: SIGNOFF
       PASS for the partition (5.086 mW) and the chip (33.797 mW), every own
       check passes; before-and-after against release 1.2.
   * - `rel-2.1a <rel-2.1a.rst>`_
     - Trial of the mended RTL (commit 2f77209) through both levels: the
       partition signs off (setup +0.253 ns, 5.116 mW); the chip fails drc
       (4,096 off-grid Metal1 pins), levels and lvs (the partition's report
       not found), record, and the own checks check_clocks (SCK skew
       0.501 ns) and check_floorplan_chip (pinout).
   * - `rel-2.1b <rel-2.1b.rst>`_
     - Trial from commit 49969fc, stopped at the chip's ECO by the end of
       the machine's session, with no verdict. Its database, rebuilt from CTS
       with the inverter step of commit 3afde63, passes check_clocks (SCK skew
       0.177 ns); on rel-2.1a's layout with the partition report named, drc,
       lvs and levels pass.
   * - `rel-2.1c <rel-2.1c.rst>`_
     - ``make signoff`` from a clean clone of commit 640d39c: the partition
       signs off (27 of 30 mutants, mutant 21 caught); the chip's sign-off
       ran before the partition's report existed and failed five checks on
       it; check_channels finds the centre channel's segment west of the
       crossing at 93 wires for a budget of 90.
   * - `rel-2.1d <rel-2.1d.rst>`_
     - ``make signoff`` from a clean clone of commit 8dced5e: SIGNOFF PASS
       for the partition (5.165 mW) and the chip (33.005 mW); every own
       check passes but check_channels (the same segment, 93 wires for 90),
       so it is not a release; figures against release 2.0.
   * - `merge-45, merge-20 and merge-pins <merge-fill.rst>`_
     - The merge region made shorter (45% fill) or longer (20%), or its
       cells ordered by their pins, to bring the channel segment west of the
       crossing under its budget: 94 wires and two more segments over with
       the shorter, no placement with the longer, four other segments over
       and -0.388 ns at global route with the pin order. Not committed.
   * - `gates, trees and gates-trees <merge-trees.rst>`_
     - The merge group's ``rly_ok`` gates and the partitions' active
       registers at the relay pins, and local reset and scan-enable trees for
       the group: each alone leaves segments over budget, both together pass
       all 33 at global route (76 wires for 90 west of the crossing); commit
       36148c3.
   * - `Release 2.1 <release-2.1.rst>`_
     - Run rel-2.1e, one ``make signoff`` from a clean clone of commit
       36148c3: SIGNOFF PASS for the partition (5.165 mW) and the chip
       (33.001 mW, setup +0.411 ns), every own check passes, check_channels
       33 of 33; figures against release 2.0 and rel-2.1d.
   * - `Release 2.2 <release-2.2.rst>`_
     - Run rel-2.2c, one ``make signoff`` from a clean clone of commit
       62428f7 (commit 5612bab: a rate spread event keeps the sign of the
       RATE_CORR that reached it): SIGNOFF PASS for the partition (5.165 mW)
       and the chip (34.141 mW, setup +0.580 ns), every own check passes,
       check_channels 33 of 33; the own bench's ``rate_sign`` fails on
       release 2.1's RTL and passes. Also trial rel-2.2a on rel-2.1e's build,
       and rel-2.2b of commit 5612bab, whose gating proof fails; figures
       against release 2.1.
   * - `grid-tm2a to grid-tm2c <grid-tm2.rst>`_
     - The chip's power grid against the kit's TM2.bR: 37 gaps on release
       2.2's grid (ring and strap pairs 4 um apart, pad fingers 3 um), none
       with 5 um (commit 2d6469b), and none with the finger gaps closed
       where a strap crosses them (commit 779a56b), whose TopMetal2 table
       is also clean.
   * - `rel-2.3a <rel-2.3a.rst>`_
     - ``make signoff`` from a clean clone of commit 2d6469b: SIGNOFF PASS
       for the partition, FAIL for the chip on two TM2.b slits of 1.045 um
       between a VDD pad finger and a VDD strap; every own check passed.
   * - `Release 2.3 <release-2.3.rst>`_
     - Run rel-2.3b, one ``make signoff`` from a clean clone of commit
       779a56b (the chip's TopMetal2 ring, strap pairs and pad fingers 5 um
       apart, finger gaps closed where a strap crosses them): SIGNOFF PASS
       for the partition (5.165 mW) and the chip (34.143 mW, setup
       +0.579 ns), every own check passes, check_topmetal2 0 markers
       (release 2.2's grid: 37); figures against release 2.2.
