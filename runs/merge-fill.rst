Trials merge-45 and merge-20: the merge region's fill against the channel budget
===============================================================================

Two trials on rel-2.1c's clone and build (commit 640d39c), each with one edit of ``flow/chip/regions.py``: the merge
region's length computed for a fill of 45% or of 20% in place of 30%. Make rebuilt the chip from the regions step to
the global route (``make NUM_CORES=6`` or ``8 build/cbg_chip/5_2_grt.odb``), then ran ``make check-channels``. Neither
edit was committed.

The baseline is rel-2.1c and rel-2.1d: the region runs from x = 1,046.97 to 1,833.99 um, the group fills 28.9% of it,
and the segment west of the crossing (1,322 to 1,426 um) carries 93 wires for a budget of 90; 32 of 33 segments pass.

.. csv-table::
   :header: "Trial", "Merge region x (um)", "Group fill", "Segment west of the crossing", "Segments passed"

   "rel-2.1c (30%)","1,046.97 to 1,833.99","28.9%","93 for 90 (Metal3 43/44, Metal5 50/56)","32 of 33"
   "merge-45","1,173.18 to 1,707.78","42.5%","94 for 90 (Metal3 41/44, Metal5 53/56)","30 of 33"
   "merge-20","857.66 to 2,023.30","19.5%","not reached","not reached"

- merge-45: the shorter region put more of the group beside the crossing. The west segment rose to 94, and two
  segments of the vertical channel north of the crossing (1,489 to 1,705 um) failed at 75 and 72 wires for 70
  (Metal4 42 and 43 of 39 tracks). The global-route setup slack after repair was +0.944 ns, hold +0.008 ns.
- merge-20: the detailed placement of the placement stage failed (DPL-0036) on 8 buffers (``fanout4726``,
  ``fanout4727``, ``load_slew4598``, ``wire4550`` and others); the longer region was not routed.

What it decided
---------------

The region's length alone does not bring the segment under its budget: a denser group adds wires beside the crossing,
and a longer one does not place. The cells of the group take their order from global placement and are spread evenly
over the region, so the ``and`` gates of the ``rly_ok`` pins land about 250 um west of those pins and their nets cross
the segment twice. Placing those cells by their pins, rather than the region's length, is the next change to try.
