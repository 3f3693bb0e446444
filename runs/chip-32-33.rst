Runs chip-32 and chip-33: two stops in the clean build of the chip
=====================================================================

Both runs built the chip from a clean build folder, on the partition of the same build (scripts of commit f158f35,
which adds a delay cell after each scan lockup latch and names every ``settle_count`` bit in the shift-mode
offset). The partition stages finished in both. Each chip run stopped on a tool error that chip-31 had not met,
and each stop gave one commit. Neither run reached a sign-off run: the release 2.0 run, started from commit 0e81062
as chip-33 reached detailed routing, took its place.

Chip-32: the lockup delay cell left unplaced
--------------------------------------------

The chip's placement stage stopped at its legality check::

    [WARNING DPL-0003] Placed check failed (1).
     scan_lockup_always_on_clk_wake_delay
    [ERROR DPL-0033] detailed placement checks failed.

The scan script makes the lockup latch and its delay cell (``sg13g2_dlygate4sd3_1``) when it swaps the registers,
before global placement. Reading the databases of each step showed the delay cell in ``2_2_scan.odb``, gone from
``4_1_global_unstitched.odb``, and back but unplaced in ``4_1_global_stitched.odb``: the timing-driven global
placement removes buffers that are free to go, and the stitch step, finding no delay cell after the latch, made a
new one with no location. Commit 2d55891 sets the delay cell dont_touch and places a new one on its latch's
location for the detailed placer to legalize.

Chip-33: a heap underflow after antenna repair
----------------------------------------------

With commit 2d55891, placement and the clock trees finished (the delay cell beside its latch). The global route
stage then stopped in the antenna repair::

    [INFO GRT-0012] Found 37 antenna violations.
    [INFO GRT-0302] Inserted 28 jumpers for 21 nets.
    [INFO GRT-0012] Found 16 antenna violations.
    [INFO GRT-0015] Inserted 56 diodes.
    [ERROR GRT-0183] Net _00112_: heap underflow during 3D maze routing.

``_00112_`` is a signal net (the Q of ``u_relay.merge_source[0]`` and the scan input of ``merge_source[3]``) with
no non-default rule. The release run, started on commit 2d55891 with 6 threads in place of 8, stopped at the same
net with the same message, and was stopped. Chip-31's repair had met 15 violations and placed 16 diodes with no
jumper. Commit 0e81062 gives the repair ``-diode_only``. Rerun from the tree, the stage placed 126, 30, 5, 4 and 4
diodes in five rounds (37, 19, 2, 1 and 1 violations found) and finished:

.. csv-table:: Chip-33 at global route (estimates)
   :header-rows: 1

   "Figure","Chip-33"
   "Wire overflow (2D)","0"
   "Setup, slow, after the route / after repair","-0.057 / +0.274 ns"
   "Hold, fast, after repair","+0.010 ns"
   "Worst data transition","0.965 ns (limit 1.0 ns)"
   "Wire length","1,734,732 um"
   "Partition clock pins, slow","2.172 to 2.175 ns"

Chip-33 was stopped in detailed routing, at 30%, when the release run reached the same stage, so that the release
run had the cores.
