Release 2.0: the candidates before the release run
===================================================

Four release runs of ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` in fresh clones were stopped or failed
before the run recorded in runs/release-2.0.rst. Each is named here with what it found and the commit that answered
it. All were started with HOME unset, as CI runs.

rel-2.0a (commit 2d55891)
-------------------------

The chip's global route stage stopped in antenna repair with a heap underflow of the router (GRT-0183 on
``_00112_``), at the same net as chip-33 (runs/chip-32-33.rst). The run was stopped. Commit 0e81062 repairs
antennas with diodes only.

rel-2.0b (commit 0e81062)
-------------------------

The partition's sign-off run failed one check, ``lvs``, which could not run: the layout extraction (magic) exited
with signal 11 right after start-up. Magic stops so whenever HOME is unset (``env -u HOME magic -dnull ...``
reproduces it, and the same extraction with HOME set finished). ``signoff run signoff/cbg_part.toml --only lvs`` on
the run's partition, with HOME set, passed 10 of 10 items. The other 28 checks of the partition had passed
(5.086 mW, setup +0.176 ns, hold +0.090 ns). The run was stopped in the chip's detailed route. Commit 6b70e96
gives the tools a home under build/ where none is set.

rel-2.0c (commit 6b70e96)
-------------------------

The run ended, and gave SIGNOFF PASS for the partition (29 checks) and SIGNOFF FAIL for the chip (27 passed):

::

    FAIL  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -1.3285 ns (at least 0), u_timebase.midpoint[1]$_DFF_PN0_/Q to rate_corr[10]$_DFF_PN0_/D; 16 of 5760 endpoints miss, by 14.68 ns in all
    FAIL  grid         10 of 11 items passed
            fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_lockup_always_on_clk_wake_delay/VDD, scan_lockup_always_on_clk_wake_delay/VSS
    ERROR ir           0 of 1 items passed
            error run: the current of scan_lockup_always_on_clk_wake_delay cannot be counted, since their supply pins are on no supply net

Every other check passed, among them shift-mode hold (+0.043 ns at fast, the lockup delay cell of commit f158f35),
``clocks`` (18 items, SCAN_CLK port skew included), ``electrical`` (28 items), ``drc``, ``lvs`` and ``power``
(33.8 mW against the goal of 82.0). Of the own checks, ``check_fourstate`` failed on the RTL (Icarus stopped at
the gated units' concurrent assertions), ``check_flat_timing`` on the same 16 endpoints and ``check_ir_sum`` for
want of the ir figure; the others passed.

The failing path is the timebase's rate correction, ``rate_corr + 2 * midpoint`` with its clamp: 22 gates, most
of them X1, in the band where the centre channel meets it. Its slack at each stage of the chip (reports of the run):

.. csv-table::
   :header-rows: 1

   "Stage","Setup slack of the path, slow (ns)"
   "Global route, after repair with a 0.2 ns margin","+0.274"
   "Extraction of the routed database (5_4)","-1.019"
   "After the ECO's buffering pass, extracted again (5_6)","-2.238"
   "After the sizing pass (6_final, the flow's estimate)","-1.615"
   "Sign-off","-1.329"

Each gate's delay on the extraction was 20 to 30% above the global-route estimate (``_08290_`` 0.437 against
0.553 ns, ``midpoint[1]`` clock to Q 0.640 against 0.828 ns). The buffering pass resized gates of the path and
rerouted their nets, and the reroutes went round the crowded band: ``_03078_`` to ``_03080_``, 51, 48 and 65 um
after the detailed route, were 252, 204 and 245 um in the final database. The delay cell's supply pins were open
because global_connect passes over dont_touch cells.

Commit 4daefcb joins the delay cell's supplies in the stitch step (which fails the stage if any dont_touch scan
cell has an open supply pin; seen failing with the join taken out), and gives the repair on the global routes a
setup margin of 1.5 ns (``CHIP_GRT_SETUP_MARGIN``). Commit da8c66f makes ``check_fourstate`` compile the gated
RTL again: Icarus leaves the concurrent assertions out, and the decoder's next-state assignment gets a cast to its
state type, which Icarus requires (no logic change; ``make check-fourstate-rtl`` then passed).

rel-2.0d (commit 4daefcb)
-------------------------

Stopped in the partition flow to take in commit da8c66f.

Trial chip-34: the margin on rel-2.0c's database
-------------------------------------------------

To judge the margin before a whole run, chip-34 took a copy of rel-2.0c's build and ran the chip from the global
route stage with commit 4daefcb's margin (its stitch step unchanged). The repair on the global routes reached
+0.831 ns, bound by the SRAM read paths into ``u_schedule.capture``, with 51 gates sized up and 59 buffers
(against 2 and 6 at 0.2 ns). The extraction of the routed database read +0.467 ns, against rel-2.0c's -1.019, and
the ECO's sizing pass ended at +0.470 ns on its extraction. Chip-34 was not taken to sign-off; the release run,
started meanwhile, gave the same stage figures.
