Run part-12: top-side pins split by destination (PASS)
======================================================

part-12 rebuilt the partition from its floorplan with ``make part-views`` (6 threads) after the
top-side pins were split by where their wires go (commit 66eaa4e), and with the route stage's
net rename of commit cd2b570. The RTL and its synthesized netlist are part-11's. The whole
sign-off run (``signoff run signoff/cbg_part.toml --record -j 4``, 59 minutes) passed.

Pins
----

In part-11 all 64 top-side pins sat on the east edge within 160 um of the inner corner, so
the four mirrored copies put 256 pins around one channel crossing. Now:

::

    floorplan: 15 relay and clock pins on the south edge from 998.9 um to the inner corner
    floorplan: 38 band pins on the north edge from 932.6 um to the inner corner
    floorplan: 31 port registers fixed at their pins

``scan_in`` and ``scan_out`` sit on the west edge beside branch 0's pins, next to the RxD and
TxD pads that carry the chain. ``check_floorplan`` holds the new sides.

Netlist fault found and fixed
-----------------------------

The first sign-off run on this layout (stopped after its physical groups) failed:

::

    FAIL  structure    5 of 6 items passed
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out
    FAIL  equiv        4 of 6 items passed
            fail registers: 328 of 2715 registers' next states differ from the synthesised netlist: u_regs.age_pending, ...
    FAIL  gatesim      10 of 18 items passed

The chain's first stitch, in name order, had ended on ``up_valid``'s register and put
``scan_out`` on that register's net. Port buffering at global placement then moved the port
to a buffer and left the register's net named ``scan_out``, so the written netlist joined the
register to the chain output (``assign scan_out = scan_out4675`` beside a wire ``scan_out``).
The database itself kept the two apart. The route stage now renames any net that carries a
port's name without that port (``route: net scan_out renamed scan_out_internal, apart from its
port``). The rerun of the route stage gave byte-identical LEF and Liberty views, so the chip
run built on them (chip-25) stands.

Results
-------

::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cbg_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. csv-table::
   :header-rows: 1

   "Figure","part-11","part-12"
   "Verdict","PASS","PASS"
   "Setup, slow / hold, fast (ns)","+0.335 / +0.082","+0.387 / +0.056"
   "Detailed-route violations","0","0"
   "Cell area (um²)","284,545","284,413"
   "Wire length (um)","847,829","797,663"
   "Power (mW)","20.1","20.0"
   "Lines / branches covered","94.9% / 95.1%","94.9% / 95.1%"
   "Mutants, all / control","26 / 18 of 30 / 20","26 / 18 of 30 / 20"
   "Bench, nine runs (s, as the run reports)","41","45"

The bench, coverage and mutants ran with the chip RTL of commit bc70792 around the partition
(the registered merge controls). The chip side of the partition's port budgets is in the
design plan (Partition port budgets): the relay outputs ``rly_ok`` and ``rly_stream`` need
more of the cycle at the chip (7.0 ns in chip-25's global route) than their 4.0 ns budget
gives. The flat path meets setup, but the budget is raised only with the next partition run.
