Trials gates, trees and gates-trees: the merge group's relay gates at their pins, and local reset and scan-enable trees
=====================================================================================================================

Three trials on copies of rel-2.1d's build (commit 8dced5e), each rebuilt by ``make NUM_CORES=5
build/cbg_chip/5_2_grt.odb`` from global placement to the global route, then ``make check-channels``:

- gates: ``flow/chip/regions.py`` puts each merge gate that takes a partition's ``rly_ok`` pin at that pin, on the
  pin's side of the channel, and the register that qualifies the partition's four gates
  (``u_relay.merge_copy[k].u_active.u_cell``) at the middle of the partition's pins, at x = 1,398.24 um for
  ``u_part0`` and ``u_part2`` and 1,482.72 um for ``u_part1`` and ``u_part3``; 20 cells in all.
- trees: the new step ``flow/chip/local_trees.py``, after the regions step, takes the merge group's 58 RESET_B pins
  off the 14 nets of the reset tree that global placement had buffered before the group moved (6 buffers of that
  tree were left without loads and removed), and its 58 SCE pins off ``scan_en``, and gives each pin kind a tree of
  its own: 8 leaf buffers (``sg13g2_buf_4``), each at the middle of a run of at most 8 pins in x order, on one root
  (``sg13g2_buf_8``) at the region's middle.
- gates-trees: both. Its scripts are those of commit 36148c3, where only comments differ.

The choice of the two changes came from the nets that crossed the failing segment (1,322 to 1,426 um) on rel-2.1d's
global route, 87 nets and 93 wires, read from the guides of its ``5_2_grt.odb``: 9 nets of the reset tree and 4 of the
scan-enable tree, each with loads on both sides of the segment; the 8 ``rly_ok`` nets of ``u_part0`` and
``u_part2``, whose gates stood at x = 1,114 to 1,165 um; and 4 nets from the band to the partitions' active
registers, which stood at x = 1,113 to 1,291 um.

.. csv-table::
   :header: "Segment (um)", "Budget", "rel-2.1d", "gates", "trees", "gates-trees"

   "horizontal west 1,218 to 1,322","90","85","75","87","74"
   "horizontal west 1,322 to 1,426","90","93","80","91","76"
   "horizontal east 1,455 to 1,559","90","84","84","84","84"
   "vertical north 1,489 to 1,597","70","65","72","64","64"
   "vertical north 1,597 to 1,705","70","68","74","66","66"
   "Segments passed","","32 of 33","31 of 33","32 of 33","33 of 33"
   "Setup / hold after repair at global route (ns)","","+0.944 / 0.000","+0.944 / +0.008","+0.944 / +0.002","+0.944 / +0.004"

Global-route overflow was 0 in gates-trees. The setup figure is the stage's own, with estimated parasitics, and the
same endpoint sets it in each.

What it decided
---------------

Neither change alone brings the chip under every budget: the gates alone take the failing segment to 80 but two
segments of the vertical channel north of the crossing go over theirs (Metal4 46 and 45 of 39 tracks), and the trees
alone leave the failing segment at 91. Together they pass all 33 segments, with the segment west of the crossing at
76 for 90. Both went into commit 36148c3, and run rel-2.1e builds it from a clean clone.
