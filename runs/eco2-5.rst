Run eco2-5: the decode from the read-data side, and keep-outs beside the address nets
=====================================================================================

The stage of commit dc46333 took the write term's bits 1:0 from ``_12619_/Y``, the read-data side's decode
(NAND of NOT ``reg_address[0]`` and ``reg_address[1]``, 6 loads before), in place of the buffered bit 1 whose
ninth load failed ``electrical`` in eco2-4. It was run with ``make eco2-slack eco2-image eco2-signoff`` (10
sign-off cores, no ``--record``) on the kept 1.1 build, with the digest of that build as the reference.

::

    base_digest: PASS (tools, kit, both databases and 58 GDS layers as in build/base_digest.json)
    eco2: spare_group spare_01, spares_used 6, spares_left 293, nets_rerouted 16, router_violations 1, router_violations_at_branch_pins 6
    SIGNOFF FAIL cbg_chip_eco2 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

``electrical`` passed its 28 items, and ``goals`` its 10 (``nets_rerouted`` 16 within its bound of 16). Only
``record`` failed, since the run wrote no row to runs/signoff.csv. Setup was +0.087 ns, 19 ps below release 1.1
on the same path (``reg_address[6]`` to ``minislot[2]``), though no cell or wire of that path changed:

.. csv-table:: The path's first stage, slow corner, mode func (sign-off's setup reports)
   :header-rows: 1

   "Pin","Cap 1.1 (fF)","Cap eco2-5 (fF)","Arrival 1.1 (ns)","Arrival eco2-5 (ns)"
   "``reg_address[6]$_DFFE_PN0P_/Q``","114.04","117.17","4.8069","4.8191"
   "``minislot[2]$_DFFE_PN1P_/D``","","","11.4904","11.5092"

A new wire ran beside ``reg_address[6]`` and added 3.1 fF of coupling. Commit 9270244 puts keep-outs half a
micron around the held wires of the eight ``reg_address`` nets, on Metal2 and up and away from the branch pins,
for the route only. The same stage with them (run by hand, then extracted and timed in OpenSTA with the chip's
views) gave:

.. csv-table:: Slack to ``minislot[2]``, slow corner, mode func (OpenSTA on each database's own extraction)
   :header-rows: 1

   "Database","Slack (ns)"
   "Release 1.1","+0.1062"
   "eco2-5","+0.0874"
   "eco2-5 with the keep-outs","+0.1039"

The first try of the keep-outs covered the branch pin of ``_07886_`` and left a short to the keep-out and a
minimum-area miss at that pin, so keep-outs within a micron of a branch pin were left out. The router then reported
nothing but the one entry at ``reg_read_data[0]/D``. The first release 1.2 candidate, with the keep-outs, failed
sign-off's routing check where the branch of ``_07886_`` detoured round them (runs/release-1.2.rst), and they were
taken out again: release 1.2 has eco2-5's layout, with setup +0.087 ns.

Own checks on the build of eco2-5
---------------------------------

``make -k chip-views check-floorplan eco2-checks check-gds-layers-eco2`` on the layout with the keep-outs passed
every check but two, which read the sign-off run and found it made on the database before the keep-outs::

    check_ir_sum: FAIL (chip: build/cbg_chip_eco2/6_final.odb has changed since the run, so its IR figures are stale)
    reset_slack: missing: build/signoff/cbg_chip_eco2.full judged another database than build/cbg_chip_eco2/6_final.odb

The others: hand-off views written, the partition floorplan (8 checks), four-state on the final netlists, scan
shift on every chain (core 3,236 bits, always-on 5,007, each partition 2,723, 0 mismatches), flat timing, clocks,
the output window, the chip floorplan and pinout, signal layers, shift capture (2,631 SCE pins at 1), channels
(37 of 37), and the GDS comparison with 1.1 (14 of 58 layers differ, all of them Metal1 to Metal5 and Via1 to
Via4 with their fill).
