part-11: whole sign-off run with the bench's new runs (PASS)
=============================================================

part-11 is the part-10 layout, unchanged, judged by a whole sign-off run
(``signoff run signoff/cbg_part.toml --record -j 6``, 42 minutes) at commit
1dfa347. The bench then had nine runs: the ``join`` run lets fault and sync
reports of partition 0 wait together for the up bus and expects every one at
the top, and the new ``scan`` run flushes each chain with zeros in test mode.

::

    PASS  mutants      2 of 2 items passed
    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    SIGNOFF PASS cbg_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The two age-order mutants of the up-bus queue (numbers 26 and 29 of the draw)
now stall partition 0's up bus in the ``join`` run, so faults go uncounted and
the check of ORIG_FAULTS and QUARANTINE fails. The four survivors change
nothing that the pins show: the slot bits of a FAULT message (the top reads
type, branch and origin only), the decoder's ``low_count`` reset (loaded on
entry to the only states that read it), the test-mode bypass of the RxD
synchronizer's reset (``part_ready`` moves with it), and the frame abort at a
header CRC failure (the decoder still waits for idle, and the capture writer
is restarted by the next frame start).

.. csv-table::
   :header-rows: 1

   "Figure","part-10","part-11"
   "Verdict","OPEN (mutants)","PASS"
   "Mutants, all / control","24 / 18 of 30 / 20","26 / 18 of 30 / 20"
   "Lines / branches covered","94.6% / 94.7%","94.9% / 95.1%"
   "Setup, slow / hold, fast (ns)","+0.335 / +0.082","+0.335 / +0.082"
   "Power (mW)","20.1","20.1"
   "Bench, nine runs at once (s)","45 (eight runs)","41.0"
